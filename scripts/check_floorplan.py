#!/usr/bin/env python3
"""Holds a placed tile and its flow settings to the floorplan and scan targets.

Exits 1 and names every target that is missed; a file that can't be read or parsed fails too.
"""
import argparse
import glob
import os
import re
import sys

GROUPS = [
    ["rec_valid", "rec_data0", "rec_data1", "rec_credit"],
    ["clk", "rst", "deposit_end", "tile_idle", "stall"],
    ["flush_valid", "flush_ready", "flush_node", "flush_data"],
    ["scan_en", "scan_in", "scan_out"],
]


EDGE_ROUNDING = 0.005

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % section)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--lef", action="append",
                        default=None, help="cell LEF; default the ASAP7 RVT and LVT cells")
    args = parser.parse_args()

    settings = read_settings(args.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or glob.glob(flow_home + "/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_*.lef")
    sizes = read_sizes(lefs)
    text = open(args.def_path).read()
    micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / micron for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise ValueError("no rows")
    row_height = 0.27
    core = [min(int(row[0]) for row in rows) / micron, min(int(row[1]) for row in rows) / micron,
            max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / micron,
            max(int(row[1]) for row in rows) / micron + row_height]
    failures = []

    def expect(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # outline
    width, height = core[2] - core[0], core[3] - core[1]
    target_aspect = float(settings["TILE_ASPECT"])
    expect(abs(height / width - target_aspect) <= 0.1 * target_aspect,
           "core %.2f x %.2f um, aspect %.2f against %.1f" % (width, height, height / width, target_aspect))

    # utilization of logic cells, taps left out
    components = statements(text, "COMPONENTS")
    cell_area = 0.0
    unplaced = []
    outside = []
    masters = {}
    for component in components:
        words = component.split()
        name, master = words[1], words[2]
        masters[name] = master
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            raise ValueError("no LEF size for %s" % master)
        cell_area += sizes[master]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", component)
        if not place:
            unplaced.append(name)
            continue
        x, y = int(place.group(2)) / micron, int(place.group(3)) / micron
        # global placement is not legalized and leaves cells on the core's edge up to 2 nm outside
        if x < core[0] - EDGE_ROUNDING or y < core[1] - EDGE_ROUNDING or x > core[2] or y > core[3]:
            outside.append(name)
    target = float(settings["TILE_UTILIZATION"])
    utilization = 100.0 * cell_area / (width * height)
    expect(abs(utilization - target) <= 3.0, "utilization %.1f%% against %.0f%%" % (utilization, target))
    expect(not unplaced, "every cell placed (%d unplaced)" % len(unplaced))

    # keep-outs
    margin_x, margin_y = [float(value) for value in settings["TILE_CORE_MARGIN"].split()]
    edges = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    expect(min(edges[0], edges[2]) >= margin_x - 1e-6 and min(edges[1], edges[3]) >= margin_y - 1e-6,
           "core margins %.3f um in x and %.3f in y, at least %.3f and %.3f"
           % (min(edges[0], edges[2]), min(edges[1], edges[3]), margin_x, margin_y))
    grid_x, grid_y = [float(value) for value in settings["TILE_DIE_GRID"].split()]
    expect(all(abs(size / step - round(size / step)) < 1e-6 for size, step in
               ((die[2] - die[0], grid_x), (die[3] - die[1], grid_y))),
           "die %.3f x %.3f um on the %.3f x %.3f um grid" % (die[2] - die[0], die[3] - die[1], grid_x, grid_y))
    expect(not outside, "no cell outside the core (%d outside)" % len(outside))
    if "TILE_DIE" in settings:
        kept = [float(value) for value in settings["TILE_DIE"].split()]
        expect(all(abs(size - want) < 1e-6 for size, want in zip((die[2] - die[0], die[3] - die[1]), kept)),
               "die %.3f x %.3f um is the released outline %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1], *kept))

    # ports
    pins = {}
    supply_layers = set()
    for pin in statements(text, "PINS"):
        name = pin.split()[1]
        layers = set(re.findall(r"\+ LAYER (\S+)", pin))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
        if "USE POWER" in pin or "USE GROUND" in pin:
            supply_layers |= layers
            continue
        if not place:
            failures.append("port %s is not placed" % name)
            continue
        pins[name] = (int(place.group(2)) / micron, int(place.group(3)) / micron, layers)
    east = [name for name, (x, y, _) in pins.items() if abs(x - die[2]) < 0.5]
    expect(len(east) == len(pins) and height > width,
           "%d of %d ports on the east edge, which is a long edge" % (len(east), len(pins)))
    corner = float(settings["TILE_PIN_CORNER"])
    expect(all(die[1] + corner - 0.1 <= y <= die[3] - corner + 0.1 for _, y, _ in pins.values()),
           "no port within %.1f um of a corner" % corner)
    order = []
    for number, group in enumerate(GROUPS):
        for port in group:
            for name, (_, y, _) in pins.items():
                if re.sub(r"\[\d+\]$", "", name) == port:
                    order.append((number, y))
    ranked = [number for number, _ in sorted(order, key=lambda item: item[1])]
    expect(len(order) == len(pins) and ranked == sorted(ranked),
           "ports grouped south to north as records, control, flush link, scan")

    # layers
    levels = {"M%d" % level: level for level in range(1, 10)}
    expect(settings.get("MAX_ROUTING_LAYER") == "M5" and levels.get(settings.get("MIN_ROUTING_LAYER"), 9) <= 2,
           "routing layers %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    pin_layers = set().union(*(layers for _, _, layers in pins.values())) if pins else set()
    expect(pin_layers and max(levels[layer] for layer in pin_layers) <= 5, "ports on %s" % ", ".join(sorted(pin_layers)))
    expect(supply_layers == {"M5"}, "supply pins on %s" % ", ".join(sorted(supply_layers)))

    # scan chains
    loads = {}
    drivers = {}
    for net in statements(text, "NETS"):
        name = net.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net):
            if inst == "PIN":
                continue
            if pin in ("QN", "Y"):
                drivers[name] = (inst, pin)
            loads.setdefault(name, []).append((inst, pin))
        ports = re.findall(r"\( PIN (\S+) \)", net)
        for port in ports:
            loads.setdefault(name, [])
            drivers.setdefault(name, ("PIN", port))
            pins_net = loads.setdefault("port:" + port, [])
            pins_net.append(name)
    net_of = {}
    for name, members in loads.items():
        if name.startswith("port:"):
            continue
        for inst, pin in members:
            net_of[(inst, pin)] = name
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain_flops = {name for name, master in masters.items() if master.startswith("DFF")}
    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    for chain in range(chains):
        port_nets = loads.get("port:scan_in[%d]" % chain, [])
        net = port_nets[0] if port_nets else None
        count = 0
        ended = False
        while net is not None and count <= len(scan_flops):
            if ("port:scan_out[%d]" % chain) in loads and net in loads["port:scan_out[%d]" % chain]:
                ended = True
                break
            following = None
            frontier = [net]
            while frontier and following is None:
                successor = [(inst, pin) for inst, pin in loads.get(frontier[0], [])
                             if pin == "SI" and inst in scan_flops]
                if successor:
                    following = net_of.get((successor[0][0], "QN"))
                    seen.add(successor[0][0])
                    count += 1
                    break
                frontier = frontier[1:] + [net_of.get((inst, "Y")) for inst, pin in loads.get(frontier[0], [])
                                           if pin == "A" and re.match(r"(BUF|INV)", masters.get(inst, ""))]
            net = following
        expect(ended and count > 0, "chain %d from scan_in to scan_out through %d flops" % (chain, count))
    expect(seen == scan_flops and scan_flops, "every scan flop on a chain (%d of %d)" % (len(seen), len(scan_flops)))
    expect(not plain_flops, "no flop left without scan (%d)" % len(plain_flops))

    figures = dict(line.split(None, 1) for line in open(args.figures) if line.strip())
    expect("setup_wns_ps" in figures and "utilization_pct" in figures, "flow figures present in %s" % args.figures)

    if failures:
        print("check_floorplan: %d targets missed" % len(failures))
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("check_floorplan: can't check: %s" % error)
        sys.exit(1)
