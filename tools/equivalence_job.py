#!/usr/bin/env python3
"""Writes an eqcheck job that proves a layout netlist against the RTL reference.

The job folder gets the reference, a copy of the netlist without the scan outputs and job.yaml;
eqcheck must then run inside the folder, which must not be reached through a symbolic link.
"""
import argparse
import os
import re
import shutil
import sys


def drop_ports(text, top, ports):
    """Turns the named output ports of module top into wires."""
    match = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit("equivalence_job: module %s not found in the netlist" % top)
    names = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit("equivalence_job: the netlist lacks some of the ports %s" % ", ".join(ports))
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda found: "wire%s %s;" % (found.group(1) or "", port), text, count=1)
        if count != 1:
            sys.exit("equivalence_job: no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--drop-port", action="append", default=[], help="scan output to leave out")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock seconds")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    with open(args.netlist) as source:
        netlist = drop_ports(source.read(), args.top, args.drop_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(netlist)
    hints = []
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    constants = {}
    for word in args.constant:
        port, value = word.split("=")
        constants[port] = int(value)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % ", ".join("%s: %d" % item for item in constants.items()))
    if hints:
        lines.append("hints: [%s]" % ", ".join("'%s'" % hint for hint in hints))
    with open(os.path.join(out, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
