#!/usr/bin/env python3
"""Endpoints of the base whose worst slack the change lowered, from two endpoint reports."""

import argparse
import json
import re
import sys

ROW = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")


def endpoints(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            match = ROW.match(line.strip())
            if match:
                # An endpoint of several path groups keeps its worst slack.
                slack = float(match.group(4))
                slacks[match.group(1)] = min(slack, slacks.get(match.group(1), slack))
    if not slacks:
        raise SystemExit("%s: no endpoint read" % path)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="endpoint report of the base")
    parser.add_argument("after", help="endpoint report of the changed top")
    parser.add_argument("patch", help="the change's spares.json, whose registers are not start paths")
    parser.add_argument("--label", default="")
    parser.add_argument("--show", type=float, default=3.0, help="list endpoints that lose more than this, ps")
    parser.add_argument("--rows", type=int, default=15, help="how many of those to list, nearest their limit first")
    args = parser.parse_args()

    with open(args.patch) as source:
        patch = json.load(source)
    eco = {re.sub(r"[\[\]\\\\]", "", register["instance"]) for register in patch["registers"] if "instance" in register}
    before = endpoints(args.before)
    after = endpoints(args.after)
    losses = []
    for name, slack in before.items():
        if name not in after:
            continue
        register = re.sub(r"[\[\]\\]", "", name.rsplit("/", 1)[0])
        if register in eco:
            continue
        # The change restitched a chain, so scan inputs are left out.
        if name.endswith("/SI"):
            continue
        losses.append((slack - after[name], name, slack, after[name]))
    print("%s: %d start endpoints compared (scan inputs and the change's registers left out), worst before %.1f ps, "
          "after %.1f ps" % (args.label, len(losses), min(item[2] for item in losses), min(item[3] for item in losses)))
    shown = sorted((item for item in losses if item[0] > args.show), key=lambda item: item[3])
    print("%s: %d lose more than %.1f ps, the most %.1f ps; those nearest their limit now:" % (
        args.label, len(shown), args.show, max(item[0] for item in losses)))
    for loss, name, old, new in shown[:args.rows]:
        print("  %-66s %8.1f -> %8.1f  (%+.1f)" % (name, old, new, -loss))
    return 0


if __name__ == "__main__":
    sys.exit(main())
