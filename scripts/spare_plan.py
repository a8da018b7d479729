#!/usr/bin/env python3
"""Plans the spare cell groups of a grade level from a reference placement and writes their table."""
import argparse
import itertools
import re
import sys

import numpy

# group mix per level: kind, cell, count
MIXES = {
    "top": [("sdfh", "SDFHx1", 2), ("inv", "INVx1", 2), ("nand2", "NAND2x1", 1), ("nor2", "NOR2x1", 1),
            ("ao22", "AO22x1", 1), ("aoi22", "AOI22x1", 1), ("xor2", "XOR2x1", 1), ("buf", "BUFx4f", 2),
            ("tiehi", "TIEHIx1", 1), ("tielo", "TIELOx1", 1)],
    "tile": [("sdfh", "SDFHx1", 1), ("inv", "INVx1", 1), ("nand2", "NAND2x1", 1), ("nor2", "NOR2x1", 1),
             ("aoi22", "AOI22x1", 1), ("xor2", "XOR2x1", 1), ("buf", "BUFx4f", 1), ("tiehi", "TIEHIx1", 1),
             ("tielo", "TIELOx1", 1)],
}
FLAVOUR = "_ASAP7_75t_R"

# logic regions of the top by instance name; cells of no unit (repair buffers) join no region
TOP_REGIONS = [
    ("feeder", r"u_feeder\."),
    ("merges and gathers", r"u_(merge\d+|gather_\w+|brick\d+|prev\d+)\."),
    ("sequencer", r"(u_grid_sequencer|u_pass_control|u_\w+_reset_sync|g_\w+_reset\\?\[\d+\\?\])\."),
    ("readout", r"u_readout\."),
    ("APB", r"u_apb_regs\."),
    ("field bus", r"u_field_bus\."),
]

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
GRID = 0.5


class Layout:
    def __init__(self, path, lefs):
        self.sizes = {}
        self.blocks = set()
        for lef in lefs:
            self.read_lef(lef)
        self.components = []
        self.blockages = []
        self.read_def(path)

    def read_lef(self, path):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                self.blocks.add(master)
            elif master and words[:1] == ["SIZE"]:
                self.sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["END", master]:
                master = None

    def read_def(self, path):
        section = None
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "PINS", "SPECIALNETS", "REGIONS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not placed:
                    continue
                name, master = words[1], words[2]
                if master not in self.sizes:
                    sys.exit("spare_plan: no LEF size for %s" % master)
                width, height = self.sizes[master]
                x, y = int(placed.group(2)) / self.units, int(placed.group(3)) / self.units
                self.components.append((name, master, x, y, x + width, y + height))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                box = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                self.blockages.append([int(value) / self.units for value in box.groups()])

    def macros(self):
        return [component for component in self.components if component[1] in self.blocks]

    def logic(self):
        return [component for component in self.components
                if component[1] not in self.blocks and not NOT_LOGIC.match(component[1])
                and not component[0].startswith(("PHY_", "TAP_", "spare_"))]


def read_congestion(path):
    """Overflowed gcells of a global route's congestion report, as boxes in um."""
    boxes = []
    for line in open(path):
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if found:
            boxes.append([float(value) for value in found.groups()])
        elif line.startswith("\tbbox"):
            sys.exit("spare_plan: unreadable line in %s: %s" % (path, line.strip()))
    if not boxes:
        sys.exit("spare_plan: no overflowed gcell in %s" % path)
    return boxes


class Allowed:
    """Grid of points where a group may be planned."""

    def __init__(self, die):
        self.x0, self.y0 = die[0], die[1]
        self.columns = int((die[2] - die[0]) / GRID)
        self.rows = int((die[3] - die[1]) / GRID)
        self.free = numpy.zeros((self.columns, self.rows), dtype=bool)

    def box(self, box, value, margin=0.0):
        x0 = max(0, int((box[0] - margin - self.x0) / GRID))
        y0 = max(0, int((box[1] - margin - self.y0) / GRID))
        x1 = min(self.columns, int(numpy.ceil((box[2] + margin - self.x0) / GRID)))
        y1 = min(self.rows, int(numpy.ceil((box[3] + margin - self.y0) / GRID)))
        if x1 > x0 and y1 > y0:
            self.free[x0:x1, y0:y1] = value

    def points(self):
        columns, rows = numpy.nonzero(self.free)
        return numpy.stack([self.x0 + (columns + 0.5) * GRID, self.y0 + (rows + 0.5) * GRID], axis=1)


def centres(cells, count, allowed, taken, separation, start=None):
    """k-means of the cells' places, with each centre held to the nearest allowed point that stands
    apart from the centres already taken. Without given starts, the better of two is kept: quantiles
    along y, and the farthest-first choice, which finds units split into strips."""
    if start is not None:
        return lloyd(cells, numpy.array(start, dtype=float), allowed, taken, separation)
    order = numpy.lexsort((cells[:, 0], cells[:, 1]))
    starts = [cells[order[(2 * numpy.arange(count) + 1) * len(cells) // (2 * count)]]]
    first = ((cells - cells.mean(axis=0)) ** 2).sum(axis=1).argmin()
    chosen = [cells[first]]
    gap = ((cells - chosen[0]) ** 2).sum(axis=1)
    while len(chosen) < count:
        chosen.append(cells[gap.argmax()])
        gap = numpy.minimum(gap, ((cells - chosen[-1]) ** 2).sum(axis=1))
    starts.append(numpy.array(chosen))
    results = [lloyd(cells, start, allowed, taken, separation) for start in starts]
    return min(results, key=lambda places: spread(cells, places))


def lloyd(cells, places, allowed, taken, separation, rounds=40):
    count = len(places)
    for _ in range(rounds):
        places = snap(places, allowed, taken, separation)
        nearest = assign(cells, places)
        moved = places.copy()
        for index in range(count):
            members = cells[nearest == index]
            if len(members):
                moved[index] = members.mean(axis=0)
        if numpy.allclose(moved, places, atol=0.05):
            break
        places = moved
    return snap(places, allowed, taken, separation)


def spread(cells, places):
    nearest = assign(cells, places)
    return float(((cells - places[nearest]) ** 2).sum(axis=1).mean())


def assign(cells, places):
    nearest = numpy.empty(len(cells), dtype=int)
    for first in range(0, len(cells), 20000):
        chunk = cells[first:first + 20000]
        distance = ((chunk[:, None, :] - places[None, :, :]) ** 2).sum(axis=2)
        nearest[first:first + 20000] = distance.argmin(axis=1)
    return nearest


def snap(places, allowed, taken, separation):
    free = allowed
    for place in taken:
        free = free[((free - place) ** 2).sum(axis=1) >= separation ** 2]
    snapped = []
    for place in places:
        if not len(free):
            sys.exit("spare_plan: no allowed point left %.0f um from the other groups" % separation)
        point = free[((free - place) ** 2).sum(axis=1).argmin()]
        snapped.append(point)
        free = free[((free - point) ** 2).sum(axis=1) >= separation ** 2]
    return numpy.array(snapped)


def greatest_distance(cells, places):
    nearest = assign(cells, places)
    return float(numpy.sqrt(((cells - places[nearest]) ** 2).sum(axis=1)).max())


def shares(counts, total):
    """Groups per region in proportion to its cells, at least one each, by largest remainder."""
    cells = sum(counts.values())
    exact = {name: total * count / cells for name, count in counts.items()}
    given = {name: max(1, int(value)) for name, value in exact.items()}
    for name in sorted(exact, key=lambda name: given[name] - exact[name]):
        if sum(given.values()) >= total:
            break
        given[name] += 1
    while sum(given.values()) > total:
        name = max(given, key=lambda name: given[name] - exact[name])
        given[name] -= 1
    return given


def plan_top(layout, args):
    allowed = Allowed(layout.die)
    core = [layout.die[0] + args.edge, layout.die[1] + args.edge, layout.die[2] - args.edge,
            layout.die[3] - args.edge]
    allowed.box(core, True)
    macros = layout.macros()
    for _, _, *box in macros:
        allowed.box(box, False, args.keep)
    for box in layout.blockages:
        allowed.box(box, False)
    for box in read_congestion(args.congestion):
        allowed.box(box, False, args.congestion_keep)

    # north port channels: the channels of the north tile row
    tiles = [component for component in macros if component[1] == "pmd_tile"]
    middle = (layout.die[1] + layout.die[3]) / 2
    north_floor = min(component[3] for component in tiles if component[3] > middle)
    allowed.box([layout.die[0], north_floor - args.keep, layout.die[2], layout.die[3]], False)
    points = allowed.points()
    print("spare_plan: %d allowed points of %.1f um" % (len(points), GRID))

    logic = layout.logic()
    members = {name: [] for name, _ in TOP_REGIONS}
    for name, _, x0, y0, x1, y1 in logic:
        for region, pattern in TOP_REGIONS:
            if re.match(pattern, name):
                members[region].append(((x0 + x1) / 2, (y0 + y1) / 2))
                break
    counts = {region: len(cells) for region, cells in members.items()}
    if not all(counts.values()):
        sys.exit("spare_plan: a region has no cells: %s" % counts)
    given = shares(counts, args.groups)
    rows = []
    taken = []
    for region, _ in sorted(TOP_REGIONS, key=lambda item: counts[item[0]]):
        # cells in the north port channels can have no group beside them, so they take no part
        cells = numpy.array(members[region])
        reachable = cells[cells[:, 1] < north_floor - args.keep]
        places = centres(reachable if len(reachable) else cells, given[region], points, taken, args.separation)
        taken += list(places)
        print("spare_plan: %-20s %6d cells, %2d groups, greatest distance %.1f um"
              % (region, counts[region], given[region], greatest_distance(cells, places)))
        rows += [(region, place) for place in places]
    rank = {region: index for index, (region, _) in enumerate(TOP_REGIONS)}
    rows.sort(key=lambda row: (rank[row[0]], row[1][1], row[1][0]))
    return rows, logic


def plan_tile(layout, args):
    allowed = Allowed(layout.die)
    core = [layout.die[0] + args.edge, layout.die[1] + args.edge, layout.die[2] - args.edge,
            layout.die[3] - args.edge]
    allowed.box(core, True)
    for box in layout.blockages:
        allowed.box(box, False)
    points = allowed.points()
    logic = layout.logic()

    # lanes and their accumulators, a group for each lane or for each set of lanes placed together
    lanes = {}
    window = []
    for name, _, x0, y0, x1, y1 in logic:
        found = re.match(r"u_window\.g_lane\\?\[(\d+)\\?\]\.", name)
        if found:
            lanes.setdefault(int(found.group(1)), []).append(((x0 + x1) / 2, (y0 + y1) / 2))
        if name.startswith("u_window."):
            window.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not lanes or len(lanes) % args.groups:
        sys.exit("spare_plan: %d lanes can't be shared by %d groups" % (len(lanes), args.groups))
    middle = {lane: numpy.array(cells).mean(axis=0) for lane, cells in lanes.items()}
    sets = [[lane] for lane in sorted(lanes)]
    while len(sets) > args.groups:
        pairs = [(numpy.hypot(*(middle[a[0]] - middle[b[0]])), a, b) for a in sets for b in sets
                 if a[0] < b[0] and len(a) == len(b) == min(len(item) for item in sets)]
        _, first, second = min(pairs, key=lambda pair: pair[0])
        sets = [item for item in sets if item not in (first, second)] + [sorted(first + second)]
    sets.sort()
    start = [numpy.concatenate([numpy.array(lanes[lane]) for lane in lane_set]).mean(axis=0) for lane_set in sets]
    cells = numpy.array(window)
    places = centres(cells, args.groups, points, [], args.separation, start)
    nearest = assign(cells, places)

    # each group named after its lanes, the matching that gives the groups the most of their lanes' cells
    order = sorted(lanes)
    lane_of = numpy.concatenate([[lane] * len(lanes[lane]) for lane in order])
    lane_nearest = assign(numpy.concatenate([numpy.array(lanes[lane]) for lane in order]), places)
    owned = numpy.zeros((len(places), len(sets)), dtype=int)
    for index in range(len(places)):
        for column, lane_set in enumerate(sets):
            owned[index, column] = ((lane_nearest == index) & numpy.isin(lane_of, lane_set)).sum()
    matching = max(itertools.permutations(range(len(sets))),
                   key=lambda columns: sum(owned[index, column] for index, column in enumerate(columns)))
    rows = []
    for index, (place, column) in enumerate(zip(places, matching)):
        name = "lane" + ("s " if len(sets[column]) > 1 else " ") + " and ".join(str(lane) for lane in sets[column])
        rows.append((name, place))
        print("spare_plan: group %d at %.1f %.1f um, %s, %d window cells nearest, %d of them its lanes'"
              % (index, place[0], place[1], name, (nearest == index).sum(), owned[index, column]))
    return rows, logic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(MIXES), required=True)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF of the reference layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and blocks")
    parser.add_argument("--congestion", help="congestion report of the reference's first global route")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--source", required=True, help="name of the reference, for the table's first line")
    parser.add_argument("--edge", type=float, default=2.0, help="um kept from the die edge")
    parser.add_argument("--keep", type=float, default=2.0, help="um kept from blocks and port channels")
    parser.add_argument("--congestion-keep", type=float, default=6.0, help="um kept from overflowed gcells")
    parser.add_argument("--separation", type=float, default=8.0, help="um at least between two groups")
    parser.add_argument("--legalised", type=float, required=True, help="um a spare may stand from its point")
    parser.add_argument("--margin", type=float, required=True,
                        help="um added to the reference's greatest distance for the bound")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "top" and not args.congestion:
        sys.exit("spare_plan: the top needs --congestion")

    layout = Layout(args.layout, args.lef)
    rows, logic = (plan_top if args.level == "top" else plan_tile)(layout, args)
    cells = numpy.array([((x0 + x1) / 2, (y0 + y1) / 2) for _, _, x0, y0, x1, y1 in logic])
    places = numpy.array([place for _, place in rows])
    distance = greatest_distance(cells, places)
    bound = numpy.ceil(distance + args.margin)
    print("spare_plan: %d groups, greatest distance from %d logic cells %.1f um, bound %.0f um"
          % (len(rows), len(cells), distance, bound))

    mix = " ".join("%s=%s%s:%d" % (kind, cell, FLAVOUR, count) for kind, cell, count in MIXES[args.level])
    with open(args.out, "w") as table:
        table.write("# generated by scripts/spare_plan.py from %s; make spare-plan-%s-1200 writes it again\n"
                    % (args.source, args.level))
        table.write("# mix %s\n" % mix)
        table.write("# legalised_um %g\n" % args.legalised)
        table.write("# distance_um %.0f (reference %.1f)\n" % (bound, distance))
        table.write("group\tx_um\ty_um\tregion\n")
        for index, (region, place) in enumerate(rows):
            table.write("g%03d\t%.3f\t%.3f\t%s\n" % (index, place[0], place[1], region))
    print("spare_plan: %s written" % args.out)


if __name__ == "__main__":
    main()
