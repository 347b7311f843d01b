#!/usr/bin/env python3
"""Endpoints of release 1.1 whose worst slack the holdoff ECO lowered, from two endpoint reports."""

import argparse
import json
import re
import sys

ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(\(\w+\))?$")


def endpoints(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            match = ROW.match(line.strip())
            if match:
                slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        raise SystemExit("%s: no endpoint read" % path)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="endpoint report of release 1.1")
    parser.add_argument("after", help="endpoint report of the ECO'd top")
    parser.add_argument("patch", help="the ECO's patch.json, whose registers are not start paths")
    parser.add_argument("--label", default="")
    parser.add_argument("--show", type=float, default=3.0, help="list endpoints that lose more than this, ps")
    args = parser.parse_args()

    with open(args.patch) as source:
        patch = json.load(source)
    eco = {re.sub(r"[\[\]\\\\]", "", register["name"]) for register in patch["registers"]}
    before = endpoints(args.before)
    after = endpoints(args.after)
    losses = []
    for name, slack in before.items():
        if name not in after:
            continue
        register = re.sub(r"[\[\]\\\\]", "", name.rsplit("/", 1)[0])
        if register in eco:
            continue
        losses.append((slack - after[name], name, slack, after[name]))
    losses.sort(reverse=True)
    print("%s: %d start endpoints compared, worst before %.1f ps, after %.1f ps" % (
        args.label, len(losses), min(before.values()), min(after.values())))
    shown = [item for item in losses if item[0] > args.show]
    print("%s: %d lose more than %.1f ps; the worst loss is %.1f ps" % (
        args.label, len(shown), args.show, losses[0][0] if losses else 0.0))
    for loss, name, old, new in shown[:25]:
        print("  %-70s %8.1f -> %8.1f  (%.1f)" % (name, old, new, -loss))
    return 0


if __name__ == "__main__":
    sys.exit(main())
