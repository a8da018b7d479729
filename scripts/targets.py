#!/usr/bin/env python3
"""The specification's own targets of each level against the project's open rows.

A missed target must stand in the pending file under its key (LEVEL.TARGET, no colon), and a met
target must not. Usage:

    targets.py --pending signoff/pending --report pmd_tile_1200=REPORT.json \
        --route pmd_top_1200=5_1_grt.log --clock pmd_top=clock_figures.txt
"""

import argparse
import json
import re
import sys

# deposit-window power of the grade's tile at TT, mW (specification, Timing budget of the 1.2 GHz grade)
DEPOSIT_POWER_MW = {"pmd_tile_1200": 11.0}
# skew of each grade level's registers at SS by the clock figures, ps: no higher than release 1.3's
SKEW_PS = {"pmd_tile_1200": ("tile", 15.6), "pmd_top_1200": ("top own", 27.0)}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unreadable("%s can't be read: %s" % (path, error))


def deposit_power(level, path):
    try:
        figures = json.loads(read_text(path))["figures"]
        power = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable("%s has no power figure: %s" % (path, error))
    return [(level + ".deposit_power", power <= DEPOSIT_POWER_MW[level],
             "%.2f mW in the deposit window, target %.1f mW" % (power, DEPOSIT_POWER_MW[level]))]


def first_route(level, path):
    text = read_text(path)
    report = text.split("Final congestion report", 1)
    match = re.search(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", report[-1], re.M)
    if len(report) < 2 or not match:
        raise Unreadable("%s has no final congestion report of the first global route" % path)
    overflow = int(match.group(1))
    return [(level + ".first_route_overflow", overflow == 0, "%d tracks over capacity, target 0" % overflow)]


def sram_clock_pins(level, path):
    spans = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^(top own|top SRAMs)\s+SS\s+\d+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s*$", line)
        if match:
            spans[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if len(spans) != 2:
        raise Unreadable("%s has no SS rows for the top's own registers and SRAMs" % path)
    (first, last), (sram_first, sram_last) = spans["top own"], spans["top SRAMs"]
    inside = first <= sram_first and sram_last <= last
    return [(level + ".sram_clock_pins", inside,
             "SRAMs at %.1f to %.1f ps, registers %.1f to %.1f ps at SS" % (sram_first, sram_last, first, last))]


def skew(level, path):
    if level not in SKEW_PS:
        raise Unreadable("no skew target for %s" % level)
    row, bound = SKEW_PS[level]
    for line in read_text(path).splitlines():
        match = re.match(r"^%s\s+SS\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)\s*$" % row, line)
        if match:
            value = float(match.group(1))
            return [(level + ".skew", value <= bound, "%.1f ps at SS, target %.1f ps" % (value, bound))]
    raise Unreadable("%s has no SS row for %s" % (path, row))


def pending_rows(path):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" in key:
            continue
        if not reason.strip():
            raise Unreadable("%s:%d: row %s gives no reason" % (path, number, key))
        rows[key] = reason.strip()
    return rows


def level_path(text):
    level, equals, path = text.partition("=")
    if not equals or not level or not path:
        raise argparse.ArgumentTypeError("expected LEVEL=PATH, got %r" % text)
    return level, path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", type=level_path, action="append", default=[], help="sign-off report.json")
    parser.add_argument("--route", type=level_path, action="append", default=[], help="first global route log")
    parser.add_argument("--clock", type=level_path, action="append", default=[], help="clock figures table")
    parser.add_argument("--skew", type=level_path, action="append", default=[], help="clock figures table")
    args = parser.parse_args()

    results = []
    try:
        rows = pending_rows(args.pending)
        for level, path in args.report:
            if level not in DEPOSIT_POWER_MW:
                raise Unreadable("no deposit-window power target for %s" % level)
            results += deposit_power(level, path)
        for level, path in args.route:
            results += first_route(level, path)
        for level, path in args.clock:
            results += sram_clock_pins(level, path)
        for level, path in args.skew:
            results += skew(level, path)
    except Unreadable as error:
        print("FAIL  %s" % error)
        print("TARGETS FAIL")
        return 1
    if not results:
        print("FAIL  no target was given")
        print("TARGETS FAIL")
        return 1

    failed = opened = 0
    for key, met, figure in results:
        if met and key in rows:
            print("FAIL  %-36s %s; met, so its pending row must go" % (key, figure))
            failed += 1
        elif met:
            print("PASS  %-36s %s" % (key, figure))
        elif key in rows:
            print("OPEN  %-36s %s" % (key, figure))
            opened += 1
        else:
            print("FAIL  %-36s %s; missed and not pending" % (key, figure))
            failed += 1
    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    print("TARGETS %s: %d met, %d open, %d failed" % (verdict, len(results) - opened - failed, opened, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
