#!/usr/bin/env python3
"""SLVT cells as a share of the standard cells of each level, by count and by area."""

import argparse
import sys

import netlist

SHARE_LIMIT = 32.0
SLVT = "_ASAP7_75t_SL"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="MODULE=NETLIST")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["%-12s %9s %7s %8s %12s %10s %8s" % ("level", "cells", "SLVT", "share", "area um2", "SLVT um2", "share")]
    faults = []
    try:
        macros = netlist.read_lef(netlist.kit_lefs())
        levels = [level.split("=", 1) for level in arguments.levels]
        names = [name for name, path in levels]
        for name, path in levels:
            modules = netlist.read_verilog(path)
            if name not in modules:
                raise netlist.NetlistError("%s holds no module %s" % (path, name))
            cells = slvt = 0
            area = slvt_area = 0.0
            for instance in modules[name].instances:
                master = instance.master
                if master in modules or master in names or master.startswith(PHYSICAL):
                    continue
                if master not in macros:
                    raise netlist.NetlistError("%s: %s is in no LEF" % (instance.name, master))
                if macros[master].kind == "BLOCK":
                    continue
                size = macros[master].width * macros[master].height
                cells += 1
                area += size
                if master.endswith(SLVT):
                    slvt += 1
                    slvt_area += size
            if not cells:
                raise netlist.NetlistError("%s has no standard cell" % name)
            share = 100.0 * slvt / cells
            area_share = 100.0 * slvt_area / area
            lines.append("%-12s %9d %7d %7.2f%% %12.1f %10.1f %7.2f%%" % (name, cells, slvt, share, area, slvt_area, area_share))
            if share > SHARE_LIMIT:
                faults.append("%s: %.2f%% of its cells are SLVT, over %.0f%%" % (name, share, SHARE_LIMIT))
            if area_share > SHARE_LIMIT:
                faults.append("%s: %.2f%% of its cell area is SLVT, over %.0f%%" % (name, area_share, SHARE_LIMIT))
    except (OSError, ValueError, netlist.NetlistError) as error:
        faults.append(str(error))

    lines.append("limit %.0f%% of each level, by count and by area; fill, tap and decap cells are left out" % SHARE_LIMIT)
    with open(arguments.report, "w") as report:
        for line in lines + ["fault: " + fault for fault in faults]:
            print(line)
            report.write(line + "\n")
        verdict = "slvt_share: %s" % ("FAIL" if faults else "PASS")
        print(verdict)
        report.write(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
