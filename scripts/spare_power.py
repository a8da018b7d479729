#!/usr/bin/env python3
"""The spare cells' share of a power window: reads the per-instance power table that sign-off's
power check writes for the window, and sums the rows whose instance has the spare prefix.

Fails when the table is missing or has a line it cannot read, or when the spares it finds are not
the plan's count (groups times the mix's cells)."""
import argparse
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PREFIX = "spare_"


def fail(text):
    print("spare power: FAIL " + text)
    sys.exit(1)


def plan_count(path):
    per_group, groups = 0, 0
    for line in open(path):
        if line.startswith("# mix "):
            for word in line[6:].split():
                found = re.match(r"\w+=\w+:(\d+)$", word)
                if not found:
                    fail("%s: mix entry %s" % (path, word))
                per_group += int(found.group(1))
        elif re.match(r"g\d+\t", line):
            groups += 1
    if not per_group or not groups:
        fail("%s: no mix or no groups" % path)
    return per_group * groups


def window(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("%s: %s" % (path, error))
    if not lines or lines[0].split("\t") != HEADER:
        fail("%s: header is not %s" % (path, " ".join(HEADER)))
    total = {"all": [0.0] * 4, "spare": [0.0] * 4}
    count = 0
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(HEADER):
            fail("%s:%d: %s" % (path, number, line[:80]))
        try:
            values = [float(word) for word in words[2:]]
        except ValueError:
            fail("%s:%d: %s" % (path, number, line[:80]))
        keys = ("all", "spare") if words[0].startswith(PREFIX) else ("all",)
        for key in keys:
            total[key] = [a + b for a, b in zip(total[key], values)]
        count += words[0].startswith(PREFIX)
    return count, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the level's spare plan")
    parser.add_argument("--table", required=True, action="append", help="WINDOW=instances.tsv of the window")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    expected = plan_count(args.plan)
    print("spare power of %s: %d spares in the plan" % (args.level, expected))
    print("%-8s %6s %12s %12s %12s %8s" % ("window", "spares", "leakage_uW", "total_uW", "table_mW", "share"))
    for item in args.table:
        name, _, path = item.partition("=")
        if not path:
            fail("--table %s is not WINDOW=PATH" % item)
        count, total = window(path)
        if count != expected:
            fail("%s: %d spares in the %s window's table, the plan has %d" % (args.level, count, name, expected))
        spare, whole = total["spare"], total["all"]
        if whole[3] <= 0:
            fail("%s: the %s window's table sums to no power" % (args.level, name))
        print("%-8s %6d %12.3f %12.3f %12.3f %7.4f%%" % (name, count, spare[2] * 1e6, spare[3] * 1e6,
                                                       whole[3] * 1e3, 100 * spare[3] / whole[3]))
    print("spare power: PASS")


if __name__ == "__main__":
    main()
