#!/usr/bin/env python3
"""Picture of the ECO'd top from its DEF: blocks and SRAMs in grey, cells of release 1.1 dim, and
every cell that the ECO added in red, so that the change stands out."""

import argparse
import re
import struct
import sys
import zlib

import netlist

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("start_cells", help="the edit step's list of start cells")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    macros = netlist.read_lef(netlist.kit_lefs() + args.lef)
    with open(args.start_cells) as source:
        start = {line.strip() for line in source if line.strip()}
    units = 1000
    die = None
    cells = []
    in_components = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if die is None or not cells:
        print("picture: no die area or no placed component in %s" % args.def_file)
        return 1

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = [bytearray(b"\x10\x10\x18" * args.width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(args.width - 1, max(left, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, max(top, int((die[3] - y0) * scale)))
        for row in range(top, bottom + 1):
            image[row][3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)

    start_names = {name.replace("\\", "") for name in start}
    added = []
    kept = 0
    for name, master, x, y, orient in cells:
        macro = macros.get(master)
        if macro is None:
            continue
        width, depth = macro.width * units, macro.height * units
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, depth = depth, width
        if macro.kind.startswith("BLOCK"):
            fill(x, y, x + width, y + depth, (90, 90, 100))
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        elif name in start_names:
            fill(x, y, x + width, y + depth, (40, 80, 120))
            kept += 1
        else:
            added.append((x, y, width, depth))
    # Added cells are drawn last and at least three pixels wide, so that each one shows.
    for x, y, width, depth in added:
        centre_x, centre_y = x + width / 2, y + depth / 2
        half = max(width, depth, 1.5 / scale) / 2
        fill(centre_x - half, centre_y - half, centre_x + half, centre_y + half, (255, 60, 40))
    write_png(args.png, args.width, height, image)
    print("picture: %d cells of release 1.1 and %d added by the ECO (red), fill and taps left out, %s"
          % (kept, len(added), args.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())
