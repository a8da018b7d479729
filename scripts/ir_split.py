#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
TILES = [f"u_tile{index}" for index in range(8)]


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir split: {path} can't be read: {error}")


def limit(path):
    try:
        return tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"ir split: no ir_drop_pct limit in {path}: {error}")


def drops(report, path):
    """Drop of each rail in percent, and where it was read."""
    figures = dict(report.get("figures", {}))
    figures.update(report.get("checks", {}).get("ir", {}).get("figures", {}))
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", name)
        if match and match.group(1) in RAILS:
            found[match.group(1)] = (float(value), name)
    if len(found) == len(RAILS):
        return found
    # The level's figure is its worst rail, so it bounds each rail from above.
    if "ir_drop_pct" in figures:
        return {rail: (float(figures["ir_drop_pct"]), "ir_drop_pct") for rail in RAILS}
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    raise LookupError(f"{path}: no ir_drop_pct figure (ir check {status})")


def tile_loads(top_path):
    """Power of each tile instance from the per-instance table beside the top's report."""
    table = Path(top_path).parent / "power" / "instances.tsv"
    if not table.exists():
        return None, f"{table} is missing, so the tiles' loads are not checked"
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise LookupError(f"{table} holds no rows")
    columns = list(rows[0])
    power = [column for column in columns if "power" in column.lower() or column.lower().endswith("_mw")]
    if not power:
        raise LookupError(f"{table} has no power column among {columns}")
    loads = {}
    for row in rows:
        name = row[columns[0]]
        if name in TILES:
            loads[name] = max(float(row[column] or 0) for column in power)
    return loads, f"{table}, columns {', '.join(power)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--top", required=True, help="sign-off report.json of the top")
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--rail", type=float, required=True, help="drop allowed per rail over both levels, in percent")
    arguments = parser.parse_args()

    share = {"tile": limit(arguments.tile_limits), "top": limit(arguments.top_limits)}
    failures = []
    figures = {}
    for level in ("tile", "top"):
        path = getattr(arguments, level)
        if not Path(path).exists():
            failures.append(f"{level}: {path} is missing")
            continue
        try:
            figures[level] = drops(load(path), path)
        except LookupError as error:
            failures.append(f"{level}: {error}")

    print(f"{'rail':6} {'tile (%)':>9} {'top (%)':>9} {'sum (%)':>9}   limits {share['tile']}, {share['top']}, {arguments.rail}")
    for rail in RAILS:
        tile = figures.get("tile", {}).get(rail)
        top = figures.get("top", {}).get(rail)
        cells = [f"{value[0]:9.3f}" if value else f"{'-':>9}" for value in (tile, top)]
        total = f"{tile[0] + top[0]:9.3f}" if tile and top else f"{'-':>9}"
        print(f"{rail:6} {cells[0]} {cells[1]} {total}")
        for level, value in (("tile", tile), ("top", top)):
            if value and value[0] > share[level]:
                failures.append(f"{rail}: {level} {value[0]:.3f}% ({value[1]}) over its share of {share[level]}%")
        if tile and top and tile[0] + top[0] > arguments.rail:
            failures.append(f"{rail}: {tile[0] + top[0]:.3f}% over both levels, above {arguments.rail}%")
    for level, values in figures.items():
        if any(name == "ir_drop_pct" for _, name in values.values()):
            print(f"{level}: one figure for both rails (ir_drop_pct, the worst rail), taken for each")

    if Path(arguments.top).exists():
        macro = load(arguments.top).get("figures", {}).get("macro_power_mw")
        if macro is not None:
            print(f"top: macro_power_mw {macro}, a total over every macro")
        try:
            loads, source = tile_loads(arguments.top)
            if loads is None:
                print(f"tile loads: {source}")
            else:
                print(f"tile loads from {source}")
                for tile in TILES:
                    value = loads.get(tile)
                    print(f"  {tile:8} {value if value is not None else '-'}")
                    if not value:
                        failures.append(f"{tile}: no load in the top's power table")
        except (LookupError, ValueError, KeyError) as error:
            failures.append(f"tile loads: {error}")

    for failure in failures:
        print(f"fail  {failure}")
    print("IR SPLIT FAIL" if failures else "IR SPLIT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
