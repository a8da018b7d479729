#!/usr/bin/env python3
"""Counts the cells of each level by threshold-voltage flavour and holds the SLVT share to its limit."""
import argparse
import glob
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "wand", "wor"}


class Unreadable(Exception):
    pass


def read_lefs(paths):
    macros = {}
    site_height = {}
    for path in paths:
        macro = None
        site = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                macros[macro] = {"area": None, "class": ""}
            elif words[:1] == ["SITE"] and len(words) == 2 and macro is None:
                site = words[1]
            elif words[:1] == ["SIZE"] and site:
                site_height[site] = float(words[3])
                site = None
            elif macro and words[:1] == ["SIZE"]:
                macros[macro]["area"] = float(words[1]) * float(words[3])
            elif macro and words[:1] == ["CLASS"]:
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return macros, site_height


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"(?<![\\\w.$])module\s+(\\\S+|[\w$]+)(.*?)(?<![\\\w.$])endmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        statements = match.group(2).split(";")[1:]
        instances = []
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            keyword = re.match(r"[\w$]+", statement)
            if keyword and keyword.group(0) in DECLARATIONS:
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(?:\[[^\]]*\]\s*)?\(",
                                statement, re.S)
            if not instance:
                raise Unreadable("%s: can't read statement in %s: %s" % (path, name, statement[:80]))
            instances.append((instance.group(1).lstrip("\\"), instance.group(2)))
        modules[name] = instances
    if not modules:
        raise Unreadable("%s: no module" % path)
    return modules


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    micron = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not (design and micron and section and rows):
        raise Unreadable("%s: no DESIGN, UNITS, COMPONENTS or ROW" % path)
    components = [part.split()[2] for part in section.group(2).split(";") if part.strip().startswith("-")]
    if len(components) != int(section.group(1)):
        raise Unreadable("%s: %d components read of %s" % (path, len(components), section.group(1)))
    return design.group(1), float(micron.group(1)), components, rows


def classify(master, macros, lef_macros, modules):
    flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if flavour:
        if flavour.group(1) not in FLAVOURS or master not in lef_macros:
            raise Unreadable("unknown cell %s" % master)
        if PHYSICAL.match(master) or re.search(r"WELLTAP|SPACER|ENDCAP", lef_macros[master]["class"]):
            return "physical"
        return FLAVOURS[flavour.group(1)]
    if master in modules:
        return "module"
    if master in macros or "BLOCK" in lef_macros.get(master, {}).get("class", ""):
        return "macro"
    raise Unreadable("%s is neither a kit cell, a module of the netlists nor a macro" % master)


def tally(masters, macros, lef_macros, modules):
    counts = {name: 0 for name in list(FLAVOURS.values()) + ["physical", "macro", "module"]}
    for master in masters:
        counts[classify(master, macros, lef_macros, modules)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="a black box or hard macro by name")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    lib = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    lefs = sorted(glob.glob(lib + "/asap7sc7p5t_28_*_1x_*.lef")) + sorted(glob.glob(lib + "/fakeram*.lef"))
    if not lefs:
        raise Unreadable("no cell LEF under %s" % lib)
    lef_macros, site_height = read_lefs(lefs + args.lef)

    modules = {}
    for path in args.netlists:
        modules.update(read_netlist(path))

    levels = []
    for name, instances in modules.items():
        levels.append(("netlist " + name, tally([master for master, _ in instances], args.macro, lef_macros, modules)))
    if args.def_path:
        design, micron, components, rows = read_def(args.def_path)
        levels.append(("placed " + design, tally(components, args.macro, lef_macros, modules)))

    # flavours by level
    # Tap, filler and decap cells are left out of the share, which makes it larger.
    failures = []
    counted = 0
    print("%-22s %8s %8s %8s %8s %6s %9s %7s %7s %6s %6s %6s  %s"
          % ("level", "cells", "RVT", "LVT", "SLVT", "SRAM", "physical", "macros", "blocks", "RVT%", "LVT%", "SLVT%",
             "SLVT limit"))
    for name, counts in levels:
        cells = sum(counts[flavour] for flavour in FLAVOURS.values())
        if cells == 0:
            print("%-22s %8d %44d %7d %7d  -" % (name, 0, counts["physical"], counts["macro"], counts["module"]))
            continue
        counted += 1
        shares = {flavour: 100.0 * counts[flavour] / cells for flavour in ("RVT", "LVT", "SLVT")}
        verdict = "ok" if shares["SLVT"] <= args.limit else "FAIL"
        print("%-22s %8d %8d %8d %8d %6d %9d %7d %7d %6.1f %6.1f %6.1f  at most %.0f%%  %s"
              % (name, cells, counts["RVT"], counts["LVT"], counts["SLVT"], counts["SRAM"], counts["physical"],
                 counts["macro"], counts["module"], shares["RVT"], shares["LVT"], shares["SLVT"], args.limit, verdict))
        if shares["SLVT"] > args.limit:
            failures.append("%s: SLVT %.1f%% above %.0f%%" % (name, shares["SLVT"], args.limit))

    # utilization of the placed core
    if args.def_path:
        boxes = []
        for site, x, y, count, _, step, _ in rows:
            if site not in site_height:
                raise Unreadable("no LEF size for site %s" % site)
            left, bottom = int(x) / micron, int(y) / micron
            boxes.append((left, bottom, left + int(count) * int(step) / micron, bottom + site_height[site]))
        core = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = {"cells": 0.0, "physical": 0.0, "macros": 0.0}
        for master in components:
            kind = classify(master, args.macro, lef_macros, modules)
            if lef_macros.get(master, {}).get("area") is None:
                raise Unreadable("no LEF size for %s" % master)
            group = "physical" if kind == "physical" else "macros" if kind in ("macro", "module") else "cells"
            area[group] += lef_macros[master]["area"]
        print("core %.2f x %.2f um, %.1f um2" % (core[2] - core[0], core[3] - core[1], core_area))
        print("cells %.1f um2, tap and filler cells %.1f um2, macros %.1f um2"
              % (area["cells"], area["physical"], area["macros"]))
        print("utilization %.1f%% (cells and macros over the core), %.1f%% with tap and filler cells"
              % (100.0 * (area["cells"] + area["macros"]) / core_area,
                 100.0 * (area["cells"] + area["macros"] + area["physical"]) / core_area))

    # The Vt plan keeps flops, clock gates and clock buffers out of SLVT; those that are there are
    # listed, so that the plan can name each.
    for name, instances in modules.items():
        sequential = sorted(inst for master, inst in instances
                            if master.endswith("_ASAP7_75t_SL") and re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", master))
        clock = sorted(inst for master, inst in instances
                       if master.endswith("_ASAP7_75t_SL") and re.match(r"\\?(clkbuf|clk_)", inst))
        for kind, found in (("flops and clock gates", sequential), ("clock buffers", clock)):
            if found:
                print("%s: %d SLVT %s: %s%s" % (name, len(found), kind, ", ".join(found[:8]),
                                                ", ..." if len(found) > 8 else ""))

    if counted == 0:
        failures.append("no level holds a logic cell")

    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        print("cell_mix: FAIL, %d of the targets missed" % len(failures))
        return 1
    print("cell_mix: every level within the limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print("cell_mix: can't count: %s" % error)
        sys.exit(1)
