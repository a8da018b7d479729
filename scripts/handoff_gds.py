#!/usr/bin/env python3
"""Merge a block's GDS with the GDS of its hardened blocks, and read a hand-off GDS back.

    handoff_gds.py merge --gds TOP.gds --block TILE.gds --out MERGED.gds
    handoff_gds.py check --gds MERGED.gds --top pmd_top --lef pmd_top.lef --block pmd_tile=TILE.gds \
        --allow-empty 'fakeram*'

Run with KLayout's Python module.
"""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def shape_count(layout, cell):
    return {(info.layer, info.datatype): cell.shapes(index).size()
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if cell.shapes(index).size()}


def merge(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)

    # a block's cells replace those of the same name, so that no shape is drawn twice
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block in arguments.block:
        layout.read(block, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"ERROR merged layout has {len(tops)} top cells: {[cell.name for cell in tops]}")
    layout.write(arguments.out)
    print(f"merged {arguments.gds} with {', '.join(arguments.block)} into {arguments.out}")


def lef_size(path, name):
    text = open(path).read()
    found = re.search(rf"^MACRO\s+{re.escape(name)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M)
    if not found:
        sys.exit(f"ERROR no SIZE of {name} in {path}")
    return float(found.group(1)), float(found.group(2))


def check(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, expected only {arguments.top}")
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"ERROR {arguments.gds}: no cell {arguments.top}")

    # outline against the abstract
    width, height = lef_size(arguments.lef, arguments.top)
    box = top.dbbox()
    if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu or \
            abs(box.right - width) > layout.dbu or abs(box.top - height) > layout.dbu:
        failures.append(f"outline {box} differs from the abstract's {width} x {height} um")

    # every cell drawn, except those that the kit gives no layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty)]
    for name in empty:
        if name not in allowed:
            failures.append(f"cell {name} is empty")

    # each hardened block as in its own GDS
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        own = db.Layout()
        own.read(path)
        if own.cell(name) is None:
            failures.append(f"{path} has no cell {name}")
            continue
        if shape_count(layout, cell) != shape_count(own, own.cell(name)):
            failures.append(f"cell {name} differs in its shapes from {path}")
        if cell.child_cells() != own.cell(name).child_cells():
            failures.append(f"cell {name} differs in its instances from {path}")

    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    for failure in failures:
        print(f"fail  {failure}")
    if failures:
        print(f"GDS READ BACK FAIL {arguments.gds}")
        sys.exit(1)
    print(f"GDS READ BACK PASS {arguments.gds}: top {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {shapes} shapes, empty by design: {', '.join(allowed) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="GDS merge and read-back of hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge")
    merging.add_argument("--gds", required=True)
    merging.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    merging.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--gds", required=True)
    checking.add_argument("--top", required=True)
    checking.add_argument("--lef", required=True, help="abstract of the top cell, for its outline")
    checking.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    checking.add_argument("--allow-empty", action="append", default=[], help="pattern of cells without layout")
    arguments = parser.parse_args()
    {"merge": merge, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
