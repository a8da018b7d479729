#!/usr/bin/env python3
"""Channel widths between the hard blocks of a placed top-level DEF.

A channel is the free space between two blocks that face each other (their spans overlap on the
other axis), where some part of that space is not shut in on both sides by blocks in between. Its
width is the narrow side of that free space: the distance between the two facing edges, or the
length of the longest open piece along them where that is shorter. Abutting blocks form no channel.

The check fails when any channel is wider than the limit. It fails as well when the DEF or a LEF
cannot be read, or when a component's master is in none of the LEFs given, so the cell libraries go
on the command line too.

    scripts/top_channels.py --def 3_3_place_gp.def --lef CELLS.lef ... --lef pmd_tile.lef [--max 12]
"""

import argparse
import re
import sys

SWAPPED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def read_lef_blocks(paths):
    sizes = {}
    known = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            known.add(name)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if kind and kind.group(1) == "BLOCK":
                if not size:
                    raise CheckError(f"{path}: block {name} has no SIZE")
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise CheckError("no CLASS BLOCK macro in the LEF files")
    return sizes, known


def read_def_blocks(path, sizes, known):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    blocks = []
    unknown = set()
    statements = section.group(2).split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component statement: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        if master not in known:
            unknown.add(master)
            continue
        if master not in sizes:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            raise CheckError(f"{path}: block {name} is not placed")
        width, height = sizes[master]
        if place.group(4) in SWAPPED:
            width, height = height, width
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        blocks.append((name.replace("\\", ""), x, y, x + width, y + height))
    if unknown:
        raise CheckError(f"{path}: masters in no LEF given: {' '.join(sorted(unknown)[:5])}")
    if len(blocks) < 2:
        raise CheckError(f"{path}: fewer than two placed blocks")
    return die_box, blocks


def uncovered(low, high, covers):
    """Open pieces of a span, each with whether its low and high ends are a covering block's edge."""
    pieces = [(low, high, False, False)]
    for cover_low, cover_high in covers:
        next_pieces = []
        for piece in pieces:
            piece_low, piece_high, low_walled, high_walled = piece
            if cover_high <= piece_low or cover_low >= piece_high:
                next_pieces.append(piece)
                continue
            if cover_low > piece_low:
                next_pieces.append((piece_low, cover_low, low_walled, True))
            if cover_high < piece_high:
                next_pieces.append((cover_high, piece_high, True, high_walled))
        pieces = next_pieces
    return [piece for piece in pieces if piece[1] - piece[0] > 1e-6]


def channels(blocks):
    found = []
    for first in blocks:
        for second in blocks:
            for axis in (0, 1):
                # axis 0: second lies east of first, axis 1: second lies north of first
                near, far = (3, 1) if axis == 0 else (4, 2)
                span_low, span_high = (2, 4) if axis == 0 else (1, 3)
                gap_low, gap_high = first[near], second[far]
                if gap_high - gap_low <= 1e-6:
                    continue
                low = max(first[span_low], second[span_low])
                high = min(first[span_high], second[span_high])
                if high - low <= 1e-6:
                    continue
                covers = []
                for other in blocks:
                    if other is first or other is second:
                        continue
                    if other[far] < gap_high - 1e-6 and other[near] > gap_low + 1e-6:
                        covers.append((other[span_low], other[span_high]))
                # A piece walled at both ends by blocks in between is a channel between those
                # blocks, and is measured with them.
                open_spans = [piece for piece in uncovered(low, high, covers) if not (piece[2] and piece[3])]
                if open_spans:
                    # The free space that the two blocks face is a rectangle, and its narrow side is
                    # its width: a strip shorter along the blocks than the gap across them (a bank
                    # that stands out above its neighbours, say) is part of the channel beside it.
                    length = max(piece[1] - piece[0] for piece in open_spans)
                    width = min(gap_high - gap_low, length)
                    found.append((width, "x" if axis == 0 else "y", first[0], second[0], gap_high - gap_low))
    return found


def main():
    parser = argparse.ArgumentParser(description="channel widths between hard blocks")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max", type=float, default=12.0)
    arguments = parser.parse_args()
    try:
        sizes, known = read_lef_blocks(arguments.lef)
        die, blocks = read_def_blocks(arguments.def_path, sizes, known)
    except CheckError as error:
        print(f"ERROR {error}")
        print("channels: FAIL (not measured)")
        return 2
    found = sorted(channels(blocks), reverse=True)
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(blocks)} blocks, {len(found)} channels")
    print(f"{'width_um':>9} {'axis':>4} {'gap_um':>8}  between")
    failures = 0
    for width, axis, first, second, length in found:
        mark = " over" if width > arguments.max + 1e-6 else ""
        failures += bool(mark)
        print(f"{width:9.3f} {axis:>4} {length:8.3f}  {first} | {second}{mark}")
    widest = found[0][0] if found else 0.0
    verdict = "FAIL" if failures else "PASS"
    print(f"channels: {verdict} widest {widest:.3f} um, limit {arguments.max:.3f} um, {failures} over")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
