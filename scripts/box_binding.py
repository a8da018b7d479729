#!/usr/bin/env python3
"""Checks that a netlist binds the named instances of its top to one cell, without parameters."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--instance", action="append", required=True, help="instance that must be a CELL")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(args.top), text, re.S | re.M)
    if not match:
        sys.exit("box_binding: module %s not found in %s" % (args.top, args.netlist))
    body = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", match.group(1), flags=re.S)

    # statements that start with a cell name, then parameters if any, then the instance
    found = {}
    with_parameters = []
    pattern = re.compile(r"(?:^|;)\s*([A-Za-z_\\][^\s(#;]*)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*"
                         r"([A-Za-z_\\][^\s(;]*)\s*\(", re.S)
    for statement in pattern.finditer(body):
        cell, parameters, name = statement.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"):
            continue
        if parameters:
            with_parameters.append(name)
        found.setdefault(cell, []).append(name)

    problems = []
    bound = found.get(args.cell, [])
    if with_parameters:
        problems.append("instances with parameters: %s" % ", ".join(with_parameters))
    for name in args.instance:
        cells = [cell for cell, names in found.items() if name in names]
        if cells != [args.cell]:
            problems.append("%s is bound to %s" % (name, ", ".join(cells) or "nothing"))
    extra = sorted(set(bound) - set(args.instance))
    if extra:
        problems.append("more instances of %s: %s" % (args.cell, ", ".join(extra)))
    variants = sorted(cell for cell in found if cell != args.cell and cell.lstrip("\\").startswith(args.cell))
    if variants:
        problems.append("cells named after %s: %s" % (args.cell, ", ".join(variants)))

    for problem in problems:
        print("box_binding: %s" % problem)
    print("box_binding: %s, %d instances of %s, %s" % (args.netlist, len(bound), args.cell,
                                                       "FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
