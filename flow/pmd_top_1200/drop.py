#!/usr/bin/env python3
"""Loads and regions of the top's static drop analysis (drop.tcl).

    drop.py sources --config signoff/pmd_top.common.toml > sources.txt
    drop.py loads --reference-places P.tsv --reference-power instances.tsv --places P.tsv --spread taps ... > loads.tsv
    drop.py compose --floorplan FLOORPLAN.def --cells PLACED.def > LAYOUT.def
    drop.py regions --places P.tsv --voltages OUT --supply 0.7
"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

import numpy


def read_places(path):
    places = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            name, master, kind, placed = row[:4]
            x, y, x0, y0, x1, y1 = map(float, row[4:10])
            places[name] = dict(master=master, kind=kind, placed=placed == "1", x=x, y=y, box=(x0, y0, x1, y1))
    if not places:
        sys.exit(f"ERROR {path}: no instances")
    return places


def sources(arguments):
    config = tomllib.load(open(arguments.config, "rb"))
    points = config.get("power", {}).get("sources", {})
    if not points:
        sys.exit(f"ERROR {arguments.config}: no [power] sources")
    for net, entries in points.items():
        for layer, x, y in entries:
            print(net, layer, x, y)


def loads(arguments):
    reference = read_places(arguments.reference_places)
    target = read_places(arguments.places)
    power = {}
    with open(arguments.reference_power) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])

    # own cells of the reference, scaled to the own logic's power in the window
    # the database escapes brackets in names, the power table does not
    def plain(name):
        return name.replace("\\", "")

    own = {name: power.get(plain(name), 0.0) for name, place in reference.items() if place["kind"] == "cell"}
    missing = [name for name, place in reference.items() if place["kind"] == "cell" and plain(name) not in power]
    if len(missing) > 0.01 * len(own):
        sys.exit(f"ERROR {len(missing)} reference cells have no power, such as {missing[:3]}")
    scale = arguments.own_mw * 1e-3 / sum(own.values())
    out = {}
    if arguments.spread == "cells":
        absent = [name for name in own if name not in target or not target[name]["placed"]]
        if absent:
            sys.exit(f"ERROR {len(absent)} reference cells are not placed in the target, such as {absent[:3]}")
        out = {name: watts * scale for name, watts in own.items()}
    else:
        # each reference cell's power goes to the nearest tap of the target's floorplan
        taps = [name for name, place in target.items() if place["kind"] == "tap" and place["placed"]]
        if not taps:
            sys.exit("ERROR the target has no placed taps")
        tap_xy = numpy.array([(target[name]["x"], target[name]["y"]) for name in taps])
        names = list(own)
        cell_xy = numpy.array([(reference[name]["x"], reference[name]["y"]) for name in names])
        watts = numpy.array([own[name] for name in names]) * scale
        sums = numpy.zeros(len(taps))
        for start in range(0, len(names), 2000):
            chunk = cell_xy[start:start + 2000]
            distance = numpy.abs(chunk[:, None, 0] - tap_xy[None, :, 0]) + numpy.abs(chunk[:, None, 1] - tap_xy[None, :, 1])
            numpy.add.at(sums, distance.argmin(axis=1), watts[start:start + 2000])
        out = {name: value for name, value in zip(taps, sums) if value > 0}

    # blocks: the SRAMs' own Liberty power scaled with the clock, plus the specification's charge
    added = {"pmd_tile": arguments.tile_mw, "fakeram_256x128": arguments.brick_mw, "fakeram7_256x32": arguments.prev_mw}
    for name, place in target.items():
        if place["kind"] != "block":
            continue
        if place["master"] not in added:
            sys.exit(f"ERROR block {name} of {place['master']} has no load")
        if name not in reference:
            sys.exit(f"ERROR block {name} is not in the reference")
        out[name] = power.get(plain(name), 0.0) * arguments.clock_scale + added[place["master"]] * 1e-3
    for name, watts in sorted(out.items()):
        print(f"{name}\t{watts:.6e}")


def components(text, path):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"ERROR {path}: no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", section.group(2), re.S | re.M)
    if len(entries) != int(section.group(1)):
        sys.exit(f"ERROR {path}: {len(entries)} components read, {section.group(1)} declared")
    return section, entries


def compose(arguments):
    """A floorplan's grid and its fixed blocks and taps, with the placed cells of another layout of the same outline, which stand
    in for the logic that is not placed yet."""
    floorplan = open(arguments.floorplan).read()
    placed = open(arguments.cells).read()
    section, own = components(floorplan, arguments.floorplan)
    _, other = components(placed, arguments.cells)
    kept = [entry for entry in own if re.search(r"\+\s+(FIXED|FIRM)", entry[2])]
    names = {entry[0] for entry in kept}
    added = [entry for entry in other if re.search(r"\+\s+(PLACED|FIXED)", entry[2]) and entry[0] not in names
             and not re.match(arguments.skip, entry[1])]
    if not added:
        sys.exit(f"ERROR {arguments.cells}: no placed cells to add")
    body = "".join(f"    - {name} {master}{rest};\n" for name, master, rest in kept + added)
    text = (floorplan[:section.start()] + f"COMPONENTS {len(kept) + len(added)} ;\n" + body
            + "END COMPONENTS" + floorplan[section.end():])

    # Signal nets and the supply nets' lists of connections name cells that are gone. The drop
    # analysis joins every cell to its supply by pin name instead.
    text = re.sub(r"^NETS\s+\d+\s*;.*?^END\s+NETS", "NETS 0 ;\nEND NETS", text, flags=re.S | re.M)

    def pins_only(statement):
        head, plus, rest = statement.group(0).partition("+")
        head = re.sub(r"\(\s*(?!PIN\b)\S+\s+\S+\s*\)", "", head)
        return head + plus + rest

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"ERROR {arguments.floorplan}: no SPECIALNETS section")
    nets = re.sub(r"^\s*-\s+\S+[^;]*;", pins_only, special.group(1), flags=re.S | re.M)
    sys.stdout.write(text[:special.start(1)] + nets + text[special.end(1):])
    print(f"{len(kept)} placed components of the floorplan, {len(added)} cells added", file=sys.stderr)


# regions of the top's floorplan, from the blocks' places
def region_of(x, y, blocks, rows, band):
    for name, box in blocks.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return re.sub(r"\.u_macro$", "", name)
    if rows["north"][0] <= y <= rows["north"][1]:
        return "north row channels"
    if rows["south"][0] <= y <= rows["south"][1]:
        return "south row channels"
    if band[0] <= y <= band[1]:
        return "band gaps"
    return "north channel" if y > band[1] else "south channel"


def regions(arguments):
    places = read_places(arguments.places)
    blocks = {name: place["box"] for name, place in places.items() if place["kind"] == "block"}
    tiles = [box for name, box in blocks.items() if name.startswith("u_tile")]
    bricks = [box for name, box in blocks.items() if name.startswith("u_brick")]
    if len(tiles) != 8 or len(bricks) != 8:
        sys.exit("ERROR expected 8 tiles and 8 bricks")
    rows = {"north": (min(box[1] for box in tiles if box[1] > bricks[0][3]), max(box[3] for box in tiles)),
            "south": (min(box[1] for box in tiles), max(box[3] for box in tiles if box[3] < bricks[0][1]))}
    band = (min(box[1] for box in blocks.values() if rows["south"][1] < box[1] < rows["north"][0]),
            max(box[3] for box in blocks.values() if rows["south"][1] < box[3] < rows["north"][0]))
    lines = []
    figures = {}
    for net in ("VDD", "VSS"):
        path = Path(arguments.voltages) / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"ERROR {path} is missing")
        level = arguments.supply if net == "VDD" else 0.0
        worst = {}
        with open(path) as stream:
            reader = csv.DictReader(stream, skipinitialspace=True)
            for row in reader:
                name = row["Instance"].replace("\\", "")
                place = places.get(name)
                if place is None or place["kind"] not in ("block", "cell", "tap"):
                    continue
                drop = abs(float(row["Voltage"]) - level)
                region = region_of(float(row["X location"]), float(row["Y location"]), blocks, rows, band)
                if drop > worst.get(region, (0.0,))[0]:
                    worst[region] = (drop, name, float(row["X location"]), float(row["Y location"]))
        if not worst:
            sys.exit(f"ERROR {path}: no voltages at instances")
        figures[net] = worst
    names = sorted(set(figures["VDD"]) | set(figures["VSS"]),
                   key=lambda name: -max(figures[net].get(name, (0,))[0] for net in figures))
    print(f"{'region':24s} {'VDD %':>7s} {'VSS %':>7s}  worst VDD at")
    for name in names:
        vdd = figures["VDD"].get(name, (0.0, "", 0, 0))
        vss = figures["VSS"].get(name, (0.0, "", 0, 0))
        print(f"{name:24s} {100 * vdd[0] / arguments.supply:7.3f} {100 * vss[0] / arguments.supply:7.3f}"
              f"  {vdd[1]} ({vdd[2]:.1f}, {vdd[3]:.1f})")
    limit = None
    if arguments.limits:
        limit = tomllib.load(open(arguments.limits, "rb")).get("limits", {}).get("ir_drop_pct")
        if limit is None:
            sys.exit(f"ERROR {arguments.limits}: no ir_drop_pct under [limits]")
    failed = False
    for net in ("VDD", "VSS"):
        drop, name, x, y = max(figures[net].values())
        share = 100 * drop / arguments.supply
        verdict = "" if limit is None else f" against {limit}%: " + ("FAIL" if share > limit else "pass")
        failed |= limit is not None and share > limit
        print(f"worst {net} {share:.3f}% {1e3 * drop:.2f} mV at {name} ({x:.1f}, {y:.1f}){verdict}")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="loads and regions of the top's static drop analysis")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources")
    command.add_argument("--config", required=True)
    command = commands.add_parser("loads")
    command.add_argument("--reference-places", required=True)
    command.add_argument("--reference-power", required=True, help="instances.tsv of a sign-off power run")
    command.add_argument("--places", required=True)
    command.add_argument("--spread", choices=("cells", "taps"), default="taps")
    command.add_argument("--own-mw", type=float, required=True, help="own logic's power in the window")
    command.add_argument("--tile-mw", type=float, required=True)
    command.add_argument("--brick-mw", type=float, required=True)
    command.add_argument("--prev-mw", type=float, required=True)
    command.add_argument("--clock-scale", type=float, default=1.0, help="scale of the SRAMs' Liberty power")
    command = commands.add_parser("compose")
    command.add_argument("--floorplan", required=True, help="DEF of the floorplan with its grid")
    command.add_argument("--cells", required=True, help="DEF of a placed layout of the same outline")
    command.add_argument("--skip", default=r"(TAPCELL|FILLER|DECAP|fakeram|pmd_tile)", help="masters not taken over")
    command = commands.add_parser("regions")
    command.add_argument("--places", required=True)
    command.add_argument("--voltages", required=True)
    command.add_argument("--supply", type=float, default=0.7)
    command.add_argument("--limits", help="limits file whose ir_drop_pct the worst drop of each net must keep")
    arguments = parser.parse_args()
    {"sources": sources, "loads": loads, "compose": compose, "regions": regions}[arguments.command](arguments)


if __name__ == "__main__":
    main()
