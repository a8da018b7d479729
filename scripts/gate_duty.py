#!/usr/bin/env python3
"""Duty of every clock gate's enable, from a workload run with scripts/gate_duty.sv bound in.

Gates of one group (the same instance path with indices and copies wildcarded) are summed.
Usage: gate_duty.py LOG
"""

import collections
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit("gate_duty: the run did not pass")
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
