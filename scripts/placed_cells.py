#!/usr/bin/env python3
"""Placed instances of each level by kind, from the final DEF; an instance of no kind fails the count."""

import argparse
import collections
import os
import re
import sys

import netlist

# Kinds in report order
KINDS = [
    "logic: registers",
    "logic: gates",
    "taps",
    "end caps",
    "clock tree: trunk and scan_clk spine",
    "clock tree: tree buffers",
    "clock tree: branch delay buffers",
    "clock tree: clock muxes",
    "clock tree: regional gates",
    "setup repair: buffers",
    "setup repair: rebuilt logic",
    "electrical repair: buffers",
    "hold buffers",
    "scan: lockup latches",
    "scan: chain head buffers",
    "scan: scan_en tree",
    "port buffers",
    "tie cells",
    "spare cells",
    "partitions",
    "macros",
    "fillers",
]

# The first rule that matches an instance's name and master decides its kind. Repair, clock tree
# synthesis and the flow's own scripts name what they insert, so the names carry the kind.
NAMED = [
    ("fillers", r"^FILLER_\d+_\d+$", r"^FILLER"),
    ("taps", r"^TAP_TAPCELL_ROW_[\d_]+$", r"^TAPCELL_"),
    ("end caps", r"^PHY_EDGE_ROW_[\d_]+_(Left|Right)_\d+$", r"^TAPCELL_"),
    ("partitions", r"^u_port\d+$", r"^dtrig_port$"),
    ("macros", r"\.u_ram$", r"^fakeram_"),
    # Levelling buffers are named after the branch net that they delay, the trunk's among them.
    ("clock tree: branch delay buffers", r"_delay_\d+$", r"^BUF"),
    ("clock tree: trunk and scan_clk spine", r"^(trunk_\w+|scan_spine_\d+|scan_link_\d+)$", r"^BUF"),
    ("clock tree: tree buffers", r"^(clkbuf_\w+|clkload\d+)$", r"^(BUF|INV|CKINV)"),
    ("clock tree: clock muxes", r"^u_mux_\w+\.", None),
    ("clock tree: regional gates", r"^u_gate_\w+\.", None),
    ("spare cells", r"^spare_[a-z]+\d*_\d+_[a-z0-9]+$", None),
    ("scan: lockup latches", r"^scan_lockup_\d+_\d+$", r"^DLL"),
    ("scan: chain head buffers", r"^scan_in_buffer_\d+$", r"^BUF"),
    ("port buffers", r"^(input|output)\d+$", r"^BUF"),
    ("hold buffers", r"^hold\d+$", r"^BUF"),
    # The flow gives each constant input a tie cell of its own, named after the instance it feeds.
    ("tie cells", r"_\d+$", r"^TIE(HI|LO)x"),
    ("setup repair: buffers", r"^(rebuffer|split|clone)\d+$", None),
    ("setup repair: rebuilt logic", r"^remap\d+$", None),
    ("electrical repair: buffers", r"^(load_slew|max_length|max_cap|wire|fanout)\d+$", r"^BUF"),
    ("logic: registers", r"\$_[A-Z]+_[A-Z0-9]*_$", r"^(SDFH|DFF|DHL|DLL|ICG)"),
    ("logic: gates", r"^([\w\[\]]+\.)*_\d+_$", None),
]
NAMED = [(kind, re.compile(name), re.compile(master) if master else None) for kind, name, master in NAMED]
REPAIRED = ("setup repair: buffers", "electrical repair: buffers", "hold buffers", "port buffers",
            "scan: scan_en tree")
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SCAN_SWAP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


class DefError(Exception):
    pass


def statements(source, path):
    """Sections of interest as lists of token lists, one per '- name ...;' statement."""
    sections = {"COMPONENTS": [], "PINS": [], "NETS": []}
    declared = {}
    section = None
    current = None
    routing = False
    ended = False
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in sections and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            continue
        if words[:2] == ["END", section]:
            if current is not None:
                raise DefError("%s: line %d: %s ends inside a statement" % (path, number, section))
            section = None
            continue
        if words[0] == "-":
            if current is not None:
                raise DefError("%s: line %d: a statement starts before the last one ended" % (path, number))
            current = []
            routing = False
        elif current is None:
            raise DefError("%s: line %d: unparsed line '%s'" % (path, number, line.strip()))
        for word in words:
            if word == ";":
                sections[section].append(current)
                current = None
                break
            if section == "NETS" and word == "+":
                routing = True
            if not routing:
                current.append(word)
    if section is not None or not ended:
        raise DefError("%s: the file ends before END DESIGN" % path)
    for name, count in declared.items():
        if len(sections[name]) != count:
            raise DefError("%s: %s declares %d entries and holds %d" % (path, name, count, len(sections[name])))
    if not sections["COMPONENTS"]:
        raise DefError("%s: no components" % path)
    return sections


class Level:
    def __init__(self, path):
        with open(path) as source:
            sections = statements(source, path)
        self.path = path
        self.masters = {}
        self.sources = {}
        self.unplaced = []
        for words in sections["COMPONENTS"]:
            if len(words) < 3:
                raise DefError("%s: unparsed component '%s'" % (path, " ".join(words)))
            name, master = words[1].replace("\\", ""), words[2]
            self.masters[name] = master
            if "SOURCE" in words:
                self.sources[name] = words[words.index("SOURCE") + 1]
            if not {"PLACED", "FIXED", "COVER"} & set(words):
                self.unplaced.append(name)
        self.ports = {}
        for words in sections["PINS"]:
            if "DIRECTION" in words:
                self.ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1]
        # Net of each instance pin, and the pins on each net
        self.net_of = {}
        self.pins_on = {}
        for words in sections["NETS"]:
            net = words[1]
            pins = []
            at = 2
            while at < len(words) and words[at] == "(":
                if at + 3 >= len(words) or words[at + 3] != ")":
                    raise DefError("%s: unparsed connection in net %s" % (path, net))
                instance, pin = words[at + 1].replace("\\", ""), words[at + 2].replace("\\", "")
                pins.append((instance, pin))
                self.net_of[(instance, pin)] = net
                at += 4
            self.pins_on[net] = pins

    def driver(self, net):
        for instance, pin in self.pins_on.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    return instance, pin
            elif pin in OUTPUTS or not self.standard(instance):
                return instance, pin
        return None

    def standard(self, instance):
        return self.masters.get(instance, "").endswith(("_R", "_L", "_SL"))

    def loads(self, instance):
        net = self.net_of.get((instance, "Y"))
        return [(load, pin) for load, pin in self.pins_on.get(net, []) if (load, pin) != (instance, "Y")]

    def cone(self, port):
        """Buffers and inverters that a port's signal passes through."""
        found = []
        queue = collections.deque([self.net_of.get(("PIN", port))])
        seen = set()
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.pins_on.get(net, []):
                if pin == "A" and BUFFERS.match(self.masters.get(instance, "")):
                    found.append(instance)
                    queue.append(self.net_of.get((instance, "Y")))
        return found


def kind_of(name, master, source):
    for kind, name_pattern, master_pattern in NAMED:
        if name_pattern.search(name) and (master_pattern is None or master_pattern.search(master)):
            # Repair and the fill steps mark their cells; logic from the netlist carries no mark.
            if kind.startswith("logic") and source in ("TIMING", "DIST"):
                return None
            return kind
    return None


def unit_of(instance, pin=None):
    """RTL unit, register stem, inserting step or port behind an instance pin, for the tables."""
    if instance == "PIN":
        return "port " + re.sub(r"\d*(\[\d+\])?$", "", pin)
    found = re.match(r"^(u_[A-Za-z_]+\d*)", instance)
    if found:
        return found.group(1)
    if "$_" in instance:
        return re.sub(r"(\[\d+\])*\$_.*$", "", instance)
    found = re.match(r"^([A-Za-z]\w*?)_?\d", instance)
    return found.group(1) if found else "(glue)"


def trees(level, members):
    """Trees of member buffers: the cell ahead of each, its depth and size, and the pins past it."""
    found = []
    for name in sorted(members):
        source = level.driver(level.net_of.get((name, "A")))
        if source and source[0] in members:
            continue
        depth = 0
        size = 0
        ends = []
        frontier = [name]
        while frontier:
            depth += 1
            size += len(frontier)
            following = []
            for buffer in frontier:
                for load, pin in level.loads(buffer):
                    if load in members and pin == "A":
                        following.append(load)
                    else:
                        ends.append((load, pin))
            frontier = following
        found.append({"root": name, "source": source, "depth": depth, "size": size, "ends": ends})
    return found


def source_through(level, source, members):
    while source and source[0] in members:
        source = level.driver(level.net_of.get((source[0], "A")))
    return source


def ends_through(level, ends, members):
    past = []
    queue = collections.deque(ends)
    while queue:
        load, pin = queue.popleft()
        if load in members and pin == "A":
            queue.extend(level.loads(load))
        else:
            past.append((load, pin))
    return past


def units(pins):
    counted = collections.Counter(unit_of(*pin) for pin in pins)
    return ", ".join(unit if number == 1 else "%s %d" % (unit, number) for unit, number in counted.most_common(3)) \
        + (" ..." if len(counted) > 3 else "")


def resized(level, logic, synthesis):
    """Logic cells whose master differs from synthesis, the scan flop swap aside, and those new since."""
    modules = netlist.read_verilog(synthesis)
    masters = {}
    for module in modules.values():
        if any(instance.name in level.masters for instance in module.instances):
            masters.update((instance.name, instance.master) for instance in module.instances)
    if not masters:
        raise DefError("%s shares no instance with %s" % (synthesis, level.path))
    counts = collections.Counter()
    for name in logic:
        if name not in masters:
            counts["new"] += 1
            continue
        before = masters[name]
        swap = SCAN_SWAP.match(before)
        if swap:
            before = "SDFHx%s_ASAP7_75t_%s" % swap.groups()
        after = level.masters[name]
        if before != after:
            counts["VT only" if before.rsplit("_", 1)[0] == after.rsplit("_", 1)[0] else "size"] += 1
    return counts


def count(label, path, synthesis):
    level = Level(path)
    lines = []
    faults = []
    if level.unplaced:
        faults.append("%s: %d instances are not placed, such as %s" % (label, len(level.unplaced),
                                                                       level.unplaced[0]))

    kinds = {}
    for name in level.cone("scan_en"):
        if not re.match(r"^(input|output)\d+$", name):
            kinds[name] = "scan: scan_en tree"
    for name, master in level.masters.items():
        if name not in kinds:
            kinds[name] = kind_of(name, master, level.sources.get(name))
    unclassified = sorted(name for name, kind in kinds.items() if kind is None)
    if unclassified:
        faults.append("%s: %d instances of no kind, such as %s (%s)" % (label, len(unclassified), unclassified[0],
                                                                        level.masters[unclassified[0]]))

    totals = collections.Counter(kind or "unclassified" for kind in kinds.values())
    masters = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        masters[kind or "unclassified"][level.masters[name]] += 1
    placed = len(kinds) - totals["fillers"]
    lines.append("%s (%s): %d placed instances, fillers apart" % (label, path, placed))
    lines.append("%-38s %9s %7s  %s" % ("kind", "instances", "share", "most used masters"))
    for kind in KINDS + sorted(set(totals) - set(KINDS) - {"unclassified"}) + ["unclassified"]:
        if not totals[kind]:
            continue
        share = "" if kind == "fillers" else "%6.2f%%" % (100.0 * totals[kind] / placed)
        common = ", ".join("%s %d" % item for item in masters[kind].most_common(3))
        lines.append("%-38s %9d %7s  %s" % (kind, totals[kind], share, common))

    if synthesis:
        logic = [name for name, kind in kinds.items() if kind in ("logic: registers", "logic: gates")]
        changed = resized(level, logic, synthesis)
        lines.append("logic cells changed since synthesis: %d in size or function, %d in threshold voltage alone, "
                     "of %d (%d not in the synthesis netlist)" % (changed["size"], changed["VT only"], len(logic),
                                                                 changed["new"]))

    # Repair buffers in trees: the deepest, those on clock nets, and the hold buffers by interface
    repaired = {name for name, kind in kinds.items() if kind in REPAIRED}
    found = trees(level, repaired)
    lines.append("")
    lines.append("repair buffers (%s): %d in %d trees" % (", ".join(REPAIRED), len(repaired), len(found)))
    lines.append("  %5s %6s  %-34s %-20s %s" % ("depth", "cells", "fed by", "first", "ends at"))
    for tree in sorted(found, key=lambda tree: (-tree["depth"], tree["root"]))[:12]:
        source = "/".join(tree["source"]) if tree["source"] else "(none)"
        lines.append("  %5d %6d  %-34s %-20s %s" % (tree["depth"], tree["size"], source, tree["root"],
                                                    units(tree["ends"])))

    clocked = [tree for tree in found
               if tree["source"] and (kinds.get(tree["source"][0]) or "").startswith("clock tree")]
    if clocked:
        lines.append("repair buffers on clock nets: %d, behind %s" % (
            sum(tree["size"] for tree in clocked), ", ".join(sorted({tree["source"][0] for tree in clocked}))))

    holds = {name for name, kind in kinds.items() if kind == "hold buffers"}
    if holds:
        interfaces = collections.defaultdict(lambda: [0, 0, 0])
        for tree in trees(level, holds):
            source = source_through(level, tree["source"], repaired)
            key = (unit_of(*source) if source else "(none)", units(ends_through(level, tree["ends"], repaired)))
            entry = interfaces[key]
            entry[0] += 1
            entry[1] += tree["size"]
            entry[2] = max(entry[2], tree["depth"])
        lines.append("")
        lines.append("hold buffers by interface, repair buffers on the way passed through")
        lines.append("  %-24s %-44s %6s %8s %8s" % ("from", "to", "trees", "buffers", "deepest"))
        for (source, ends), (number, size, depth) in sorted(interfaces.items(), key=lambda item: -item[1][1])[:10]:
            lines.append("  %-24s %-44s %6d %8d %8d" % (source, ends, number, size, depth))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final DEF of dtrig_top")
    parser.add_argument("--port", required=True, help="final DEF of dtrig_port")
    parser.add_argument("--top-synthesis", help="synthesis netlist of dtrig_top, to count resized cells")
    parser.add_argument("--port-synthesis", help="synthesis netlist of dtrig_port, to count resized cells")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    # A report left from an earlier run must not stand for this one if the count breaks off.
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    lines = []
    faults = []
    for label, path, synthesis in (("dtrig_port", arguments.port, arguments.port_synthesis),
                                   ("dtrig_top", arguments.top, arguments.top_synthesis)):
        try:
            level_lines, level_faults = count(label, path, synthesis)
        except (OSError, ValueError, IndexError, DefError, netlist.NetlistError) as error:
            level_lines, level_faults = [], ["%s: %s" % (label, error)]
        lines += level_lines + [""]
        faults += level_faults

    with open(arguments.report, "w") as report:
        for line in lines + ["fault: " + fault for fault in faults]:
            print(line)
            report.write(line + "\n")
        verdict = "placed_cells: %s" % ("FAIL" if faults else "PASS")
        print(verdict)
        report.write(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
