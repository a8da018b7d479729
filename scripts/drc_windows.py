#!/usr/bin/env python3
"""Counts the cells of a list that lie inside the windows that a sign-off DRC run checked."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def windows(folder):
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = top.dbbox()
        if box.empty():
            sys.exit("drc_windows: %s is empty" % path)
        boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        sys.exit("drc_windows: no window in %s" % folder)
    return boxes


def cells(def_path, names):
    wanted = set(names)
    places = {}
    units = None
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*PLACED \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1) in wanted:
                    places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = wanted - set(places)
    if units is None or missing:
        sys.exit("drc_windows: %d cells not found in %s" % (len(missing), def_path))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="file of cell names, one a line")
    parser.add_argument("drc", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    names = [line.strip() for line in open(args.cells) if line.strip()]
    places = cells(args.def_path, names)
    covered = set()
    for folder in args.drc:
        boxes = windows(folder)
        here = {name for name, (x, y) in places.items()
                if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)}
        covered |= here
        print("%s: %d windows, %d of %d cells inside" % (folder, len(boxes), len(here), len(places)))
    print("all runs: %d of %d cells inside a checked window" % (len(covered), len(places)))


if __name__ == "__main__":
    main()
