#!/usr/bin/env python3
"""Supply sources of the top for the static drop analysis, as pad-sized areas at the bump pitch.

Each rail's bumps stand on a square grid, the ground grid offset by half a pitch in x and y. A bump is
a square pad; every M9 strap of its net that runs under the pad becomes a row of source points spaced
along the strap inside the pad. The result is the [power] table of a sign-off configuration.

    scripts/top_bumps.py --def build/pmd_top/flow/results/asap7/pmd_top/base/3_3_place_gp.def
"""

import argparse
import re
import sys


def read_straps(path, layer):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"ERROR {path}: no UNITS, DIEAREA or SPECIALNETS section")
    scale = float(units.group(1))
    straps = {}
    for statement in section.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        pattern = rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
        for width, x0, y0, x1, y1 in re.findall(pattern, statement):
            if x1 != "*" and x1 != x0:
                continue
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(net.group(1), []).append(
                (int(x0) / scale, int(width) / scale, int(y0) / scale, int(y1) / scale))
    return tuple(int(value) / scale for value in die.groups()), straps


def main():
    parser = argparse.ArgumentParser(description="bump sources of the top's supply nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad edge, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of points along a strap, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_path, arguments.layer)
    half = arguments.pad / 2
    lines = ["[power]"]
    for net, offset in ((arguments.power, arguments.pitch / 2), (arguments.ground, arguments.pitch)):
        if net not in straps:
            sys.exit(f"ERROR no {arguments.layer} straps on {net}")
        points = []
        bumps = 0
        y = die[1] + offset
        while y + half <= die[3]:
            x = die[0] + offset
            while x + half <= die[2]:
                under = [strap for strap in straps[net] if abs(strap[0] - x) <= half - strap[1] / 2]
                if not under:
                    sys.exit(f"ERROR no {net} strap under the bump at ({x:.1f}, {y:.1f})")
                for strap_x, _, _, _ in under:
                    steps = int(arguments.pad // arguments.step)
                    for index in range(steps + 1):
                        points.append(f'["{arguments.layer}", {strap_x:.3f}, {y - half + index * arguments.step:.3f}]')
                bumps += 1
                x += arguments.pitch
            y += arguments.pitch
        lines.append(f"# {net}: {bumps} bumps, {arguments.pad:g} um pads, {arguments.pitch:g} um pitch")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
