#!/usr/bin/env python3
"""Duty of every clock gate's enable, from a workload run with scripts/gate_duty.sv and
scripts/power_window.sv bound in, and a check that the power windows of the configurations and of
scripts/power_windows.py are the testbench's.

Gates of one group (the same instance path with indices and copies wildcarded) are summed.
Usage: gate_duty.py LOG CONFIG...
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


def main():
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
