#!/usr/bin/env python3
"""Spare cells of both levels from their final DEFs: groups and cells by region, each spare flop's
clock net and whether a fix has used it, the nearest spare of each kind to every register group of
the top, and the utilization with and without the spares."""

import argparse
import math
import os
import re
import sys

import netlist
from placed_cells import DefError, statements

SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z0-9]+)$")
KIND = re.compile(r"^(SDFH|NAND2|NOR2|INV|AOI22|OAI22|XOR2|BUF|TIELO|TIEHI)")
REGISTER = re.compile(r"^(.*?)(\[\d+\])*\$_[A-Z0-9_]+_$")


def read(path):
    with open(path) as source:
        sections = statements(source, path)
    cells = {}
    for words in sections["COMPONENTS"]:
        name, master = words[1].replace("\\", ""), words[2]
        if "(" not in words:
            raise DefError("%s: %s is not placed" % (path, name))
        at = words.index("(")
        cells[name] = (master, float(words[at + 1]), float(words[at + 2]))
    net_of = {}
    driver_kind = {}
    for words in sections["NETS"]:
        at = 2
        while at < len(words) and words[at] == "(":
            net_of[(words[at + 1].replace("\\", ""), words[at + 2])] = words[1]
            at += 4
    return sections, cells, net_of


def tie_nets(cells, net_of):
    return {net for (instance, pin), net in net_of.items()
            if instance in cells and cells[instance][0].startswith("TIE")}


def level(label, path, macros, rows_out, faults, top_registers=None):
    sections, cells, net_of = read(path)
    units = 1000.0
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    ties = tie_nets(cells, net_of)

    # Area: the core from the rows, the cells from their LEF size, fill and taps apart
    core = 0.0
    with open(path) as source:
        for line in source:
            if line.startswith("ROW "):
                words = line.split()
                count, step = int(words[7]), float(words[11])
                core += count * step / units * 0.27
    area = 0.0
    spare_area = 0.0
    groups = {}
    flops = []
    for name, (master, x, y) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or macros.get(master) is None:
            continue
        if macros[master].kind.startswith("BLOCK"):
            continue
        size = macros[master].width * macros[master].height
        area += size
        match = SPARE.match(name)
        if match:
            spare_area += size
            region, group, cell = match.groups()
            groups.setdefault(region, {}).setdefault(int(group), []).append((name, master, x / units, y / units))
            if master.startswith("SDFH"):
                flops.append((name, x / units, y / units))

    rows_out.append("%s (%s)" % (label, path))
    total = sum(len(cells_of) for region in groups.values() for cells_of in region.values())
    rows_out.append("  %d groups, %d spare cells, %.1f um2" % (sum(len(region) for region in groups.values()), total,
                                                              spare_area))
    rows_out.append("  utilization of the core (%.1f um2): %.2f%% without spares, %.2f%% with them" % (
        core, 100.0 * (area - spare_area) / core, 100.0 * area / core))
    rows_out.append("  %-10s %6s %6s  %s" % ("region", "groups", "cells", "centres (um)"))
    for region, by_group in sorted(groups.items()):
        centres = []
        for group, members in sorted(by_group.items()):
            centres.append("(%.0f, %.0f)" % (sum(m[2] for m in members) / len(members),
                                             sum(m[3] for m in members) / len(members)))
            if len(members) != 14:
                faults.append("%s: group %s %d has %d cells" % (label, region, group, len(members)))
        rows_out.append("  %-10s %6d %6d  %s" % (region, len(by_group), sum(len(m) for m in by_group.values()),
                                                 " ".join(centres)))

    rows_out.append("  spare flops: clock net, and used (scan input off its tie) or not")
    for name, x, y in sorted(flops):
        clock = net_of.get((name, "CLK"))
        if clock is None:
            faults.append("%s: spare flop %s has no clock" % (label, name))
        used = net_of.get((name, "SI")) not in ties
        rows_out.append("    %-28s %-34s %s" % (name, clock, "used" if used else "unused"))

    if top_registers is not None:
        # Register groups: registers by their RTL name without bit index
        stems = {}
        for name, (master, x, y) in cells.items():
            match = REGISTER.match(name)
            if match and not name.startswith("spare_"):
                stems.setdefault(match.group(1), []).append((x / units, y / units))
        spares_by_kind = {}
        for region, by_group in groups.items():
            for members in by_group.values():
                for name, master, x, y in members:
                    kind = KIND.match(master).group(1)
                    if kind in ("TIELO", "TIEHI"):
                        continue
                    if kind == "SDFH" and net_of.get((name, "SI")) not in ties:
                        continue
                    if kind != "SDFH" and any(net_of.get((name, pin)) not in ties
                                              for pin in ("A", "B", "A1", "A2", "B1", "B2")
                                              if (name, pin) in net_of):
                        continue
                    spares_by_kind.setdefault(kind, []).append((x, y))
        kinds = sorted(spares_by_kind)
        top_registers.append("nearest unused spare of each kind to each register group of %s, um" % label)
        top_registers.append("  %-52s %s" % ("register group (registers)", " ".join("%7s" % kind for kind in kinds)))
        worst = {kind: 0.0 for kind in kinds}
        for stem, points in sorted(stems.items()):
            cx = sum(p[0] for p in points) / len(points)
            cy = sum(p[1] for p in points) / len(points)
            distances = []
            for kind in kinds:
                distance = min(math.hypot(cx - x, cy - y) for x, y in spares_by_kind[kind])
                worst[kind] = max(worst[kind], distance)
                distances.append(distance)
            top_registers.append("  %-52s %s" % ("%s (%d)" % (stem, len(points)), " ".join("%7.1f" % d for d in distances)))
        rows_out.append("  farthest nearest spare from a register group's centre: " +
                        ", ".join("%s %.1f um" % (kind, worst[kind]) for kind in kinds))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)
    macros = netlist.read_lef(netlist.kit_lefs() + args.lef)
    lines = []
    registers = []
    faults = []
    try:
        level("dtrig_port", args.port, macros, lines, faults)
        lines.append("")
        level("dtrig_top", args.top, macros, lines, faults, registers)
    except (OSError, ValueError, IndexError, DefError) as error:
        faults.append(str(error))
    with open(args.report, "w") as report:
        for line in lines + [""] + registers + ["fault: " + fault for fault in faults]:
            report.write(line + "\n")
        verdict = "spare_report: %s" % ("FAIL" if faults else "PASS")
        report.write(verdict + "\n")
    for line in lines + ["fault: " + fault for fault in faults]:
        print(line)
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
