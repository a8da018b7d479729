#!/usr/bin/env python3
"""Power of a level in a window other than the sign-off one.

Writes a copy of the level's sign-off configuration whose power window is the whole run or the
quiet window, runs only the power check on it, and prints the level's power and its power
without macros. Usage:

    power_windows.py --config signoff/pmd_tile.toml --window whole --out build/power/pmd_tile.whole
"""

import argparse
import json
import os
import re
import subprocess
import sys

# times in the workload run, which make gate-duty checks against the testbench
WINDOWS = {
    "whole": None,
    "quiet": (42.558, 59.496),
    "deposit": (510.235, 2437.403),
}
SIGNOFF_WINDOW = 'from_ns = 510.235\nto_ns = 2437.403\n'



def variant(text, name, window):
    if SIGNOFF_WINDOW not in text:
        sys.exit("power_windows: the configuration has no deposit window to replace")
    limits = WINDOWS[window]
    replacement = "" if limits is None else "from_ns = %s\nto_ns = %s\n" % limits
    text = text.replace(SIGNOFF_WINDOW, replacement)
    return 'name = "%s"\n' % name + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--window", required=True, choices=sorted(WINDOWS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--define", action="append", default=[])
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.config))[0]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    config = args.out + ".toml"
    with open(args.config) as source, open(config, "w") as copy:
        copy.write(variant(source.read(), name, args.window))

    command = ["signoff", "run", config, "--only", "power", "-j", args.threads, "--out", args.out]
    for define in args.define:
        command += ["-D", define]
    with open(args.out + ".log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    report = os.path.join(args.out, "report.json")
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit("power_windows: the power run failed, see %s.log" % args.out)
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit("power_windows: %s has no power figures" % report)
    print("%s %s power_mw %.2f without_macros_mw %.2f" % (
        name, args.window, figures["power_mw"], figures["power_mw"] - figures["macro_power_mw"]))


if __name__ == "__main__":
    main()
