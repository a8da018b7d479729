#!/usr/bin/env python3
"""Overflow of a top's global route by layer, region and unit, from the file that
congestion_nets.tcl writes, with an optional picture of the overflowed gcells."""

import argparse
import collections
import re
import struct
import sys
import zlib

LAYER_COLOURS = {
    "M2": (255, 255, 80),
    "M3": (80, 255, 80),
    "M4": (255, 150, 0),
    "M5": (0, 220, 255),
    "M6": (255, 40, 40),
    "M7": (255, 80, 255),
}


class Route:
    def __init__(self, path):
        self.path = path
        self.blocks = []
        self.layers = {}
        self.hot = []
        self.nets = []
        self.total = None
        self.database = None
        self.grid_x = self.grid_y = self.die = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"{path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                self.read(words)
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unreadable line: {line[:80]}")
        if None in (self.database, self.grid_x, self.grid_y, self.die, self.total):
            sys.exit(f"{path}: no database, grid, die or total overflow")
        if not self.blocks or not self.layers:
            sys.exit(f"{path}: no blocks or no layers")
        if sum(excess for _, _, _, excess, _ in self.hot) != self.total:
            sys.exit(f"{path}: the overflowed gcells do not add up to the total of {self.total}")

    def read(self, words):
        kind = words[0]
        if kind == "database":
            self.database = words[1]
        elif kind == "die":
            self.die = (float(words[1]), float(words[2]))
        elif kind == "grid":
            pass
        elif kind == "grid_x":
            self.grid_x = [float(value) for value in words[1:]]
        elif kind == "grid_y":
            self.grid_y = [float(value) for value in words[1:]]
        elif kind == "block":
            self.blocks.append((words[1].replace(".u_macro", ""), words[2], *map(float, words[3:7])))
        elif kind == "layer":
            self.layers[words[1]] = (words[2], int(words[6]))
        elif kind == "total":
            self.total = int(words[2])
        elif kind == "hot":
            self.hot.append((words[1], int(words[2]), int(words[3]), int(words[4]), float(words[5])))
        elif kind == "net":
            self.nets.append((words[1], words[2], words[3], words[4], words[5:]))
        else:
            raise ValueError(kind)

    def centre(self, column, row):
        return ((self.grid_x[column] + self.grid_x[column + 1]) / 2,
                (self.grid_y[row] + self.grid_y[row + 1]) / 2)


def region(route, x, y):
    """Named place of a point: over a block, a gap of the bank band, a channel of a tile row,
    or the channel between a tile row and the band."""
    for name, _, x0, y0, x1, y1 in route.blocks:
        if x0 <= x < x1 and y0 <= y < y1:
            return f"over {name}"
    tiles = [block for block in route.blocks if block[1] == "pmd_tile"]
    macros = [block for block in route.blocks if block[1] != "pmd_tile"]
    if not tiles or not macros:
        sys.exit(f"{route.path}: no tiles or no macros")
    band = (min(block[3] for block in macros), max(block[5] for block in macros))
    south = [block for block in tiles if block[5] <= band[0]]
    north = [block for block in tiles if block[3] >= band[1]]
    if not south or not north:
        sys.exit(f"{route.path}: no tile row south or north of the band")

    def between(blocks):
        left = [block for block in blocks if block[4] <= x]
        right = [block for block in blocks if block[2] > x]
        west = max(left, key=lambda block: block[4])[0] if left else "west edge"
        east = min(right, key=lambda block: block[2])[0] if right else "east edge"
        return f"{west}|{east}"

    if band[0] <= y < band[1]:
        return "band gap " + between([block for block in macros if block[3] <= y < block[5]])
    for row, blocks in (("south", south), ("north", north)):
        low = min(block[3] for block in blocks)
        high = max(block[5] for block in blocks)
        if low <= y < high:
            return f"{row} row channel " + between(blocks)
    if max(block[5] for block in south) <= y < band[0]:
        row, blocks = "south", south
    elif band[1] <= y < min(block[3] for block in north):
        row, blocks = "north", north
    else:
        return "die edge"
    for name, _, x0, _, x1, _ in blocks:
        if x0 <= x < x1:
            return f"{row} channel by {name}"
    return f"{row} channel at {between(blocks)}"


def unit_class(net):
    name, kind, driver, sinks, _ = net
    plain = lambda unit: re.sub(r"\d+$", "N", unit)
    if kind == "clock" or name.startswith("clknet_"):
        if driver.startswith("port:"):
            return f"clock tree of {driver[5:]}"
        return f"gated clock of {plain(driver)}"
    if name.startswith("scan_en"):
        return "scan enable"
    sink_list = sinks.split(",") if sinks != "none" else []
    if sink_list and all(sink.endswith(":scan") for sink in sink_list):
        return "scan chain"
    targets = sorted({plain(sink.replace(":scan", "")) for sink in sink_list})
    return f"{plain(driver)} -> {','.join(targets)}"


def summary(route, top_classes, top_regions):
    layers = sorted(route.layers)
    print(f"{route.database}: {route.total} tracks over {len(route.hot)} gcells")
    print("layer " + " ".join(f"{layer}:{route.layers[layer][1]}" for layer in layers))

    places = {}
    by_region = collections.defaultdict(collections.Counter)
    straps = collections.Counter()
    for layer, column, row, excess, strap in route.hot:
        place = region(route, *route.centre(column, row))
        places[f"{layer},{column},{row}"] = place
        by_region[place][layer] += excess
        straps[place] += strap
    print("\nregion, overflow by layer, power strap tracks across the overflowed gcells")
    ordered = sorted(by_region, key=lambda place: -sum(by_region[place].values()))
    for place in ordered:
        counts = by_region[place]
        print(f"{sum(counts.values()):4d}  {place:42s} "
              + " ".join(f"{layer}:{counts[layer]}" for layer in layers if counts[layer])
              + f"  straps {straps[place]:.0f}")

    print("\nunit class, nets and net-gcell crossings on the overflowed gcells")
    crossings = collections.Counter()
    nets = collections.Counter()
    per_region = collections.defaultdict(collections.Counter)
    for net in route.nets:
        kind = unit_class(net)
        nets[kind] += 1
        crossings[kind] += len(net[4])
        for cell in net[4]:
            per_region[places[cell]][kind] += 1
    total = sum(crossings.values())
    print(f"{total} crossings by {len(route.nets)} nets")
    for kind, count in crossings.most_common(top_classes):
        print(f"{count:5d} {100 * count / total:5.1f}% {nets[kind]:5d}  {kind}")
    for place in ordered[:top_regions]:
        place_total = sum(per_region[place].values())
        print(f"\n{place}: {sum(by_region[place].values())} tracks, {place_total} crossings")
        for kind, count in per_region[place].most_common(6):
            print(f"{count:5d} {100 * count / place_total:5.1f}%  {kind}")


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw(routes, path, scale):
    margin = 8
    width = int(max(route.die[0] for route in routes) * scale)
    height = int(max(route.die[1] for route in routes) * scale)
    pixels = [[(255, 255, 255)] * (len(routes) * (width + margin) + margin) for _ in range(height + 2 * margin)]
    for panel, route in enumerate(routes):
        left = margin + panel * (width + margin)

        def put(x, y, colour, size=0):
            column = left + int(x * scale)
            row = margin + height - 1 - int(y * scale)
            for dy in range(-size, size + 1):
                for dx in range(-size, size + 1):
                    if margin <= row + dy < margin + height and left <= column + dx < left + width:
                        pixels[row + dy][column + dx] = colour

        for row in range(height):
            for column in range(width):
                pixels[margin + row][left + column] = (20, 20, 20)
        for name, master, x0, y0, x1, y1 in route.blocks:
            shade = (70, 80, 110) if master == "pmd_tile" else (110, 110, 110)
            for row in range(int(y0 * scale), int(y1 * scale) - 1):
                for column in range(int(x0 * scale) + 1, int(x1 * scale) - 1):
                    put(column / scale, row / scale + 0.5 / scale, shade)
        for layer, column, row, excess, _ in sorted(route.hot, key=lambda cell: cell[3]):
            x, y = route.centre(column, row)
            put(x, y, LAYER_COLOURS.get(layer, (255, 255, 255)), 1 if excess == 1 else 2)
    write_png(path, pixels)
    print(f"{path}: {len(pixels[0])} x {len(pixels)} pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routes", nargs="+", help="files of congestion_nets.tcl, drawn side by side")
    parser.add_argument("--png", help="picture of the overflowed gcells, coloured by layer")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels a micron")
    parser.add_argument("--classes", type=int, default=20, help="unit classes listed")
    parser.add_argument("--regions", type=int, default=6, help="regions whose classes are listed")
    args = parser.parse_args()

    routes = [Route(path) for path in args.routes]
    for route in routes:
        summary(route, args.classes, args.regions)
        print()
    if args.png:
        draw(routes, args.png, args.scale)


if __name__ == "__main__":
    main()
