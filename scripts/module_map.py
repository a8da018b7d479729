#!/usr/bin/env python3
"""Map of a placed or routed DEF: standard cells as dots coloured by unit, and the gcells of a
global-route congestion report in white. Blocks stay black."""

import argparse
import re
import struct
import sys
import zlib

COLOURS = [
    ("u_readout", (255, 60, 60)),
    ("u_gather_", (60, 255, 60)),
    ("u_feeder", (80, 80, 255)),
    ("u_field_bus", (255, 255, 0)),
    ("u_grid_sequencer", (255, 0, 255)),
    ("u_merge", (0, 200, 200)),
    ("scan_en", (255, 255, 255)),
]
OTHER = (90, 90, 90)
SKIPPED = ("FILL", "TAP", "DECAP", "fakeram", "pmd_tile")


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", help="congestion report of the global router")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{args.def_path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"{args.def_path}: no DIEAREA")
    width = int(int(die.group(3)) / units * args.scale) + 1
    height = int(int(die.group(4)) / units * args.scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{args.def_path}: no COMPONENTS section")
    cells = 0
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
        name, master, x, y = match.groups()
        if master.startswith(SKIPPED):
            continue
        name = name.lstrip("\\")
        colour = next((value for prefix, value in COLOURS if name.startswith(prefix)), OTHER)
        column = int(int(x) / units * args.scale)
        row = height - 1 - int(int(y) / units * args.scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[row][column] = colour
            cells += 1

    overflowed = 0
    if args.congestion:
        for entry in open(args.congestion).read().split("violation type:")[1:]:
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
            if not box:
                sys.exit(f"{args.congestion}: an entry without a bbox")
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            for row in range(int(y0 * args.scale), int(y1 * args.scale) + 1):
                for column in range(int(x0 * args.scale), int(x1 * args.scale) + 1):
                    if 0 <= column < width and 0 <= height - 1 - row < height:
                        pixels[height - 1 - row][column] = (255, 255, 255)
            overflowed += 1

    if cells == 0:
        sys.exit(f"{args.def_path}: no placed standard cells")
    write_png(args.out, pixels)
    print(f"{args.out}: {cells} cells, {overflowed} congested gcell edges")


if __name__ == "__main__":
    main()
