#!/usr/bin/env python3
"""Duty of every clock gate's enable, from a workload run with scripts/gate_duty.sv and
scripts/power_window.sv bound in, and a check that the power windows of the configurations and of
scripts/power_windows.py are the testbench's.

Gates of one group (the same instance path with indices and copies wildcarded) are summed.
Usage: gate_duty.py LOG CONFIG...
       gate_duty.py --beside LABEL=TABLE LABEL=TABLE   (two tables of the first form, side by side)
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_windows import WINDOWS  # noqa: E402


def check_windows(text, configs):
    printed = dict(re.findall(r"^FIGURE (\w+_(?:from|to)_ns) ([0-9.]+)$", text, re.M))
    for window in ("deposit", "quiet"):
        for side, value in zip(("from", "to"), WINDOWS[window]):
            name = "%s_%s_ns" % (window, side)
            if name not in printed:
                sys.exit("gate_duty: the run printed no %s" % name)
            if abs(float(printed[name]) - value) > 0.001:
                sys.exit("gate_duty: %s is %s in the run and %s in power_windows.py" % (name, printed[name], value))
    for config in configs:
        text_config = open(config).read()
        for side in ("from", "to"):
            match = re.search(r"^%s_ns = ([0-9.]+)$" % side, text_config, re.M)
            name = "deposit_%s_ns" % side
            if not match or abs(float(match.group(1)) - float(printed[name])) > 0.001:
                sys.exit("gate_duty: %s of %s differs from the run's %s" % (side, config, printed[name]))
    print("power windows: deposit %s to %s ns, quiet %s to %s ns, as configured" % (
        printed["deposit_from_ns"], printed["deposit_to_ns"], printed["quiet_from_ns"], printed["quiet_to_ns"]))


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


def beside(first, second):
    labels = []
    for argument in (first, second):
        if "=" not in argument:
            sys.exit("gate_duty: --beside takes LABEL=TABLE, not %s" % argument)
        labels.append(argument.split("=", 1))
    (first_label, first), (second_label, second) = labels
    one, two = read_table(first), read_table(second)
    print("%-58s %13s %15s %15s" % ("", "gates", "whole", "deposit"))
    print("%-58s %6s %6s %7s %7s %7s %7s" % ("gate group", first_label, second_label, first_label, second_label,
                                             first_label, second_label))
    for name in sorted(set(one) | set(two)):
        a = one.get(name, ["-"] * 3)
        b = two.get(name, ["-"] * 3)
        print("%-58s %6s %6s %7s %7s %7s %7s" % (name, a[0], b[0], a[1], b[1], a[2], b[2]))
    print("%s: %s; %s: %s" % (first_label, first, second_label, second))


def main():
    if sys.argv[1:2] == ["--beside"]:
        if len(sys.argv) != 4:
            sys.exit("gate_duty: --beside takes two tables")
        beside(sys.argv[2], sys.argv[3])
        return
    text = open(sys.argv[1]).read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit("gate_duty: the run did not pass")
    check_windows(text, sys.argv[2:])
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
