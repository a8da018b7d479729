#!/usr/bin/env python3
"""Holds the spare cells of a layout to the level's plan: count, masters, places, ties and reach."""
import argparse
import math
import re
import sys

import numpy

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


class Unreadable(Exception):
    pass


def read_plan(path):
    mix, groups, bounds = [], {}, {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("# mix "):
            for word in line[6:].split():
                found = re.match(r"(\w+)=(\w+):(\d+)$", word)
                if not found:
                    raise Unreadable("%s:%d: mix entry %s" % (path, number, word))
                mix.append((found.group(1), found.group(2), int(found.group(3))))
        elif re.match(r"# (legalised_um|distance_um) ", line):
            words = line.split()
            bounds[words[1]] = float(words[2])
        elif line.startswith("#") or line.startswith("group\t") or not line.strip():
            continue
        else:
            found = re.match(r"(g\d+)\t([0-9.]+)\t([0-9.]+)\t(.+)$", line)
            if not found:
                raise Unreadable("%s:%d: %s" % (path, number, line[:80]))
            groups[found.group(1)] = (float(found.group(2)), float(found.group(3)), found.group(4))
    if not mix or not groups or set(bounds) != {"legalised_um", "distance_um"}:
        raise Unreadable("%s: no mix, no groups or no bounds" % path)
    return mix, groups, bounds


def read_lefs(paths):
    sizes, blocks, directions = {}, set(), {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[(master, pin)] = words[1]
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
            elif master and words[:2] == ["END", master]:
                master = None
    return sizes, blocks, directions


def read_def(path):
    """Components with status and place, and the connections of every net that touches a spare."""
    units, components, nets = None, {}, {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if section is None and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if section and words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(line)
                if ";" in line:
                    text = " ".join(statement)
                    statement = []
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                    if not found:
                        raise Unreadable("%s: component %s" % (path, text[:80]))
                    placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                    status = placed.group(1) if placed else "UNPLACED"
                    x, y = (int(placed.group(2)), int(placed.group(3))) if placed else (0, 0)
                    components[found.group(1)] = (found.group(2), status, x, y)
            elif section == "NETS":
                if words[0] == "-":
                    statement = [line]
                elif statement:
                    statement.append(line)
                if statement and ";" in line:
                    text = " ".join(statement)
                    statement = []
                    if "spare_" not in text:
                        continue
                    name = text.split()[1]
                    head = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", text)[0]
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if units is None or not components:
        raise Unreadable("%s: no units or no components" % path)
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True, help="the level's spare table")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--distance", type=float, help="um, in place of the plan's bound")
    args = parser.parse_args()

    mix, groups, bounds = read_plan(args.plan)
    sizes, blocks, directions = read_lefs(args.lef)
    units, components, nets = read_def(args.layout)
    bound = args.distance if args.distance is not None else bounds["distance_um"]
    faults = []

    # every planned spare present, on its master, fixed and at its group's point
    expected = {}
    for group in groups:
        for kind, master, count in mix:
            if master.startswith("TIE"):
                expected["spare_%s_%s" % (group, kind)] = (group, kind, master)
            else:
                for index in range(count):
                    expected["spare_%s_%s_%d" % (group, kind, index)] = (group, kind, master)
    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    for name in sorted(set(spares) - set(expected)):
        faults.append("%s is not in the plan" % name)
    centres = {kind: [] for kind, _, _ in mix}
    farthest = 0.0
    for name, (group, kind, master) in sorted(expected.items()):
        if name not in spares:
            faults.append("%s is missing" % name)
            continue
        placed_master, status, x, y = spares[name]
        if placed_master != master:
            faults.append("%s is %s, not %s" % (name, placed_master, master))
        if status not in ("FIXED", "FIRM"):
            faults.append("%s is %s, not FIXED or FIRM" % (name, status))
        if placed_master not in sizes:
            raise Unreadable("no LEF size of %s" % placed_master)
        width, height = sizes[placed_master]
        centre = (x / units + width / 2, y / units + height / 2)
        px, py, _ = groups[group]
        distance = math.hypot(centre[0] - px, centre[1] - py)
        farthest = max(farthest, distance)
        if distance > bounds["legalised_um"]:
            faults.append("%s stands %.2f um from its group's point, over %g" % (name, distance, bounds["legalised_um"]))
        centres[kind].append(centre)

    # connections: inputs on the group's tie-low net, outputs open, so no spare on a scan chain
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[(instance, pin)] = net
    for name, (group, kind, master) in sorted(expected.items()):
        if name not in spares:
            continue
        tie_net = "spare_%s_lo" % group
        if (("spare_%s_tielo" % group, "L")) not in [(instance, pin) for instance, pin in nets.get(tie_net, [])]:
            faults.append("%s is not driven by spare_%s_tielo" % (tie_net, group))
        master_pins = [(pin, direction) for (cell, pin), direction in directions.items() if cell == master]
        if not master_pins:
            raise Unreadable("no LEF pins of %s" % master)
        for pin, direction in master_pins:
            net = pins.get((name, pin))
            if direction == "INPUT" and net != tie_net:
                faults.append("%s/%s is on %s, not %s" % (name, pin, net or "no net", tie_net))
            elif direction == "OUTPUT" and not (kind == "tielo" and pin == "L") and net is not None:
                faults.append("%s/%s drives %s" % (name, pin, net))
    for net, connections in nets.items():
        for instance, pin in connections:
            if not instance.startswith("spare_") and net.startswith("spare_") and instance != "PIN":
                faults.append("%s/%s is on the spare net %s" % (instance, pin, net))

    # greatest distance from a logic cell to the nearest spare of each kind
    logic = []
    for name, (master, status, x, y) in components.items():
        if name.startswith(("spare_", "PHY_", "TAP_")) or master in blocks or NOT_LOGIC.match(master) \
                or status == "UNPLACED":
            continue
        if master not in sizes:
            raise Unreadable("no LEF size of %s" % master)
        width, height = sizes[master]
        logic.append((x / units + width / 2, y / units + height / 2))
    if not logic:
        raise Unreadable("no logic cells in %s" % args.layout)
    cells = numpy.array(logic)
    reach = {}
    for kind, points in centres.items():
        if not points:
            reach[kind] = float("inf")
            continue
        places = numpy.array(points)
        nearest = numpy.full(len(cells), numpy.inf)
        for first in range(0, len(places), 64):
            chunk = places[first:first + 64]
            distance = numpy.sqrt(((cells[:, None, :] - chunk[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        reach[kind] = float(nearest.max())
        if reach[kind] > bound:
            faults.append("a logic cell stands %.1f um from the nearest %s spare, over %g" % (reach[kind], kind, bound))

    faults = list(dict.fromkeys(faults))

    # summary
    print("spare check of %s against %s" % (args.layout, args.plan))
    print("%-6s %-22s %6s %6s %9s %10s" % ("kind", "cell", "plan", "found", "area_um2", "reach_um"))
    total_cells, total_area = 0, 0.0
    for kind, master, count in mix:
        found = sum(1 for name, entry in expected.items() if entry[1] == kind and name in spares
                    and spares[name][0] == master)
        width, height = sizes.get(master, (0.0, 0.0))
        total_cells += found
        total_area += found * width * height
        print("%-6s %-22s %6d %6d %9.2f %10.1f" % (kind, master, count * len(groups), found, found * width * height,
                                                    reach[kind]))
    print("%d groups, %d spare cells, %.1f um2; each within %.2f um of its point (bound %g); "
          "greatest reach %.1f um (bound %g) from %d logic cells"
          % (len(groups), total_cells, total_area, farthest, bounds["legalised_um"], max(reach.values()), bound,
             len(cells)))
    for fault in faults[:40]:
        print("FAULT " + fault)
    if len(faults) > 40:
        print("FAULT ... %d more" % (len(faults) - 40))
    if faults:
        print("spare_check: FAIL, %d faults" % len(faults))
        return 1
    print("spare_check: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        print("spare_check: can't check: %s" % error)
        sys.exit(1)
