#!/usr/bin/env python3
import argparse
import csv
import json
import math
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


def value(figure):
    """A figure is a number in the run's list and an object with a value in a check's list."""
    return float(figure["value"] if isinstance(figure, dict) else figure)


def drops(report, path):
    """Drop of each rail in percent, from the items drop/RAIL of the ir check."""
    check = report.get("checks", {}).get("ir")
    if not check:
        raise LookupError(f"{path}: no ir check in the report")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if match and match.group(1) in RAILS:
            number = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
            if not number:
                raise LookupError(f"{path}: can't read the drop in '{item.get('text')}'")
            found[match.group(1)] = (float(number.group(1)), item["name"])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise LookupError(f"{path}: no drop item for {', '.join(missing)} (ir check {check.get('status')})")
    return found


def tile_loads(top_path):
    """Power that the top's drop analysis put on each tile instance, from the analysis scripts."""
    loads = {}
    for rail in RAILS:
        script = Path(top_path).parent / "ir" / f"{rail}.tcl"
        if not script.exists():
            raise LookupError(f"{script} is missing")
        for tile in TILES:
            match = re.search(r'"%s" "([0-9.eE+-]+)"' % tile, script.read_text())
            watts = float(match.group(1)) if match else 0.0
            loads[tile] = min(loads.get(tile, watts), watts)
    return {tile: watts * 1000.0 for tile, watts in loads.items()}, "the drop analysis of both rails, in mW"


def tile_power(tile_path):
    """The tile's sign-off power, taken in the deposit window, and that rounded up to the next 0.5 mW."""
    figures = load(tile_path).get("figures", {})
    if "power_mw" not in figures:
        raise LookupError(f"{tile_path}: no power_mw figure")
    power = value(figures["power_mw"])
    return power, math.ceil(power * 2.0 - 1e-9) / 2.0


def configured_charge(config):
    """power.macro_mw.pmd_tile of the top's configuration or of a file that it includes."""
    try:
        data = tomllib.loads(Path(config).read_text())
    except (OSError, ValueError) as error:
        raise LookupError(f"{config} can't be read: {error}")
    charge = data.get("power", {}).get("macro_mw", {}).get("pmd_tile")
    if charge is not None:
        return float(charge), config
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        try:
            return configured_charge(name)
        except LookupError:
            continue
    raise LookupError(f"{config} charges no power.macro_mw.pmd_tile")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--top", required=True, help="sign-off report.json of the top")
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, with the tile's charge")
    parser.add_argument("--rail", type=float, required=True, help="drop allowed per rail over both levels, in percent")
    arguments = parser.parse_args()

    share = {"tile": limit(arguments.tile_limits), "top": limit(arguments.top_limits)}
    failures = []
    if share["tile"] + share["top"] > arguments.rail + 1e-9:
        failures.append(f"the shares {share['tile']}% and {share['top']}% add up to more than {arguments.rail}%")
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

    # the tile's charge in the top's configuration, and the load that the top's analysis put on each tile
    charge = None
    try:
        charge, source = configured_charge(arguments.top_config)
        print(f"tile charge {charge:.1f} mW, power.macro_mw.pmd_tile of {source}")
    except LookupError as error:
        failures.append(f"tile charge: {error}")
    if Path(arguments.tile).exists():
        try:
            power, rounded = tile_power(arguments.tile)
            print(f"  the tile's own power in the deposit window is {power:.2f} mW, {rounded:.1f} mW rounded up to 0.5 mW")
            # the specification charges each tile its own deposit power rounded up to 0.5 mW, no more
            # and no less
            if charge is not None and abs(charge - rounded) > 1e-9:
                failures.append(f"tile charge: {charge:.1f} mW in {arguments.top_config}, "
                                f"not the tile's {rounded:.1f} mW")
        except (LookupError, ValueError, KeyError) as error:
            failures.append(f"tile charge: {error}")

    if Path(arguments.top).exists() and charge is not None:
        try:
            loads, source = tile_loads(arguments.top)
            print(f"tile loads from {source}")
            for tile in TILES:
                load_mw = loads.get(tile)
                print(f"  {tile:8} {load_mw if load_mw is not None else '-'}")
                if not load_mw:
                    failures.append(f"{tile}: no load in the top's drop analysis")
                elif abs(load_mw - charge) > 1e-6:
                    failures.append(f"{tile}: loaded with {load_mw} mW in the top's analysis, not the configured {charge:.1f} mW")
        except (LookupError, ValueError, KeyError) as error:
            failures.append(f"tile loads: {error}")

    for failure in failures:
        print(f"fail  {failure}")
    print("IR SPLIT FAIL" if failures else "IR SPLIT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
