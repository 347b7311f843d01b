#!/usr/bin/env python3
"""Trunk plan from the segment tables of the tree stage, and estimate against extraction."""

import argparse
import csv
import re
import sys

TOLERANCE_PS = 15
HEADER = "point,pin,ss_ps,ff_ps,tolerance_ps"


def read_segments(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        sys.exit(f"trunk plan: {error}")
    if not rows or "load_arrival" not in rows[0]:
        sys.exit(f"trunk plan: {path} holds no segment rows")
    table = {}
    for row in rows:
        try:
            for field in ("cell_delay", "wire_delay", "load_arrival", "in_slew", "wire_cap"):
                float(row[field])
        except (KeyError, ValueError):
            sys.exit(f"trunk plan: unparsed row in {path}: {row}")
        table[(row["net"], row["load"])] = row
    return table


def plan_point(pin):
    match = re.fullmatch(r"u_gate_(port\d|pair\d|compare)\.u_icg/CLK", pin)
    if match:
        return "gate_" + match.group(1)
    match = re.fullmatch(r"u_(port\d)/core_clk", pin)
    if match:
        return match.group(1)
    return None


def write_plan(arguments):
    slow = read_segments(arguments.slow)
    fast = read_segments(arguments.fast)
    points = {}
    for key, row in slow.items():
        point = plan_point(row["load"])
        if point is None:
            continue
        if key not in fast:
            sys.exit(f"trunk plan: {row['load']} is missing at FF")
        points[point] = (row["load"], float(row["load_arrival"]), float(fast[key]["load_arrival"]))
    gates = sum(1 for point in points if point.startswith("gate_"))
    partitions = len(points) - gates
    if gates != 17 or partitions != 8:
        sys.exit(f"trunk plan: {gates} gates and {partitions} partition pins found, not 17 and 8")

    print(f"# written by scripts/trunk_plan.py from {arguments.source}; do not edit")
    print(HEADER)
    order = sorted(points, key=lambda name: (not name.startswith("gate_port"), not name.startswith("gate_pair"),
                                             not name.startswith("gate"), name))
    for point in order:
        pin, ss, ff = points[point]
        print(f"{point},{pin},{ss:.0f},{ff:.0f},{TOLERANCE_PS}")


def compare(arguments):
    reference = read_segments(arguments.extracted)
    estimates = [(path, read_segments(path)) for path in arguments.estimates]
    names = ["extracted"] + [path.rsplit("/", 1)[-1].removesuffix(".csv").removeprefix("trunk_segments.")
                             for path, _ in estimates]
    print("Trunk segments at SS: extracted against each estimate (ps, fF)")
    print(f"{'load':28s} {'driver':24s} " + " ".join(f"{'cell':>6s} {'wire':>6s} {'C_w':>6s} {'arr':>7s}" for _ in names))
    print(f"{'':53s} " + " ".join(f"{name[:27]:>27s}" for name in names))
    worst = {name: 0.0 for name in names[1:]}
    for key, row in reference.items():
        if key[1].startswith("scan_lockup") or "_delay_" in key[1]:
            continue
        line = f"{key[1][:28]:28s} {row['driver'][:24]:24s}"
        arrival = float(row["load_arrival"])
        for name, table in [("extracted", reference)] + list(zip(names[1:], [t for _, t in estimates])):
            other = table.get(key)
            if other is None:
                sys.exit(f"trunk plan: {key[1]} is missing from the {name} table")
            line += " {:6.1f} {:6.1f} {:6.1f} {:7.1f}".format(float(other["cell_delay"]), float(other["wire_delay"]),
                                                            float(other["wire_cap"]), float(other["load_arrival"]))
            if name != "extracted" and plan_point(key[1]):
                worst[name] = max(worst[name], abs(float(other["load_arrival"]) - arrival), key=abs)
        print(line)
    for name, value in worst.items():
        print(f"largest difference at a plan point, {name}: {value:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan", help="write the plan file from the SS and FF segment tables")
    plan.add_argument("slow")
    plan.add_argument("fast")
    plan.add_argument("--source", default="the tree stage")
    table = commands.add_parser("compare", help="extracted segments against estimates")
    table.add_argument("extracted")
    table.add_argument("estimates", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "plan":
        write_plan(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
