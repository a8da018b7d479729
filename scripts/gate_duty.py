#!/usr/bin/env python3
"""Duty of every clock gate's enable, from a workload run with scripts/gate_duty.sv and
scripts/power_window.sv bound in, and a check that the run's clock and deposit window are those of
each configuration given, as scripts/power_windows.py checks them.

Gates of one group (the same instance path with indices and copies wildcarded) are summed.
Usage: gate_duty.py LOG CONFIG...
       gate_duty.py --beside LABEL=TABLE LABEL=TABLE...   (tables of the first form, side by side)
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_windows  # noqa: E402


def check_windows(log, configs):
    if not configs:
        sys.exit("gate_duty: no configuration to check the windows against")
    figures = power_windows.run_figures(log)
    for config in configs:
        files = power_windows.config_files(config)
        found = power_windows.windows(files, figures, log)
        print("power windows of %s: deposit %.3f to %.3f ns, quiet %.3f to %.3f ns, at %.3f ns, as the run gives them" % (
            config, *found["deposit"], *found["quiet"], figures["clock_period_ns"]))


def read_table(path):
    rows = {}
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("gate group")), None)
    if start is None:
        sys.exit("gate_duty: %s holds no table" % path)
    for line in lines[start + 1:]:
        fields = line.split()
        if len(fields) != 4:
            sys.exit("gate_duty: unreadable line in %s: %s" % (path, line))
        rows[fields[0]] = fields[1:]
    return rows


def beside(arguments):
    tables = []
    for argument in arguments:
        if "=" not in argument:
            sys.exit("gate_duty: --beside takes LABEL=TABLE, not %s" % argument)
        label, path = argument.split("=", 1)
        tables.append((label, path, read_table(path)))
    width = 7 * len(tables) + len(tables) - 1
    print("%-58s %*s %*s %*s" % ("", width, "gates", width, "whole", width, "deposit"))
    labels = " ".join("%7s" % label for label, _, _ in tables)
    print("%-58s %s %s %s" % ("gate group", labels, labels, labels))
    names = sorted(set().union(*(rows for _, _, rows in tables)))
    for name in names:
        columns = []
        for index in range(3):
            columns.append(" ".join("%7s" % rows.get(name, ["-"] * 3)[index] for _, _, rows in tables))
        print("%-58s %s" % (name, " ".join(columns)))
    print("; ".join("%s: %s" % (label, path) for label, path, _ in tables))


def main():
    if sys.argv[1:2] == ["--beside"]:
        if len(sys.argv) < 4:
            sys.exit("gate_duty: --beside takes two tables or more")
        beside(sys.argv[2:])
        return
    if len(sys.argv) < 2:
        sys.exit("gate_duty: no run given")
    text = open(sys.argv[1]).read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit("gate_duty: the run did not pass")
    check_windows(sys.argv[1], sys.argv[2:])
    groups = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for line in text.splitlines():
        if not line.startswith("GATE "):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit("gate_duty: unreadable line: " + line)
        name = fields[1].replace("pmd_tb.dut.", "").replace(".u_duty", "")
        name = re.sub(r"\[\d+\]", "[*]", name)
        name = re.sub(r"(u_tile|u_merge)\d", r"\1*", name)
        group = groups[name]
        group[0] += 1
        for index, value in enumerate(fields[2:]):
            group[index + 1] += int(value)
    if not groups:
        sys.exit("gate_duty: no gate reported")
    print("%-58s %5s %7s %7s" % ("gate group", "gates", "whole", "deposit"))
    for name, (count, whole_on, whole, window_on, window) in sorted(groups.items()):
        if whole == 0 or window == 0:
            sys.exit("gate_duty: %s saw no cycles in a window" % name)
        print("%-58s %5d %7.3f %7.3f" % (name, count, whole_on / whole, window_on / window))


if __name__ == "__main__":
    main()
