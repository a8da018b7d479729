#!/usr/bin/env python3
"""Finds the registers that a functional change adds or alters and writes their input cones as a patch.

The patch is a Tcl file of lists that the layout's ECO stage reads: the cells to add, their
connections, and the existing registers whose D pin moves to a new cone. Registers keep their
names across synthesis runs, so a register of the new netlist that the old one lacks is new, and an
old register whose cone now reads a new register has changed. Gates are copied from the new
netlist, since gate and net names differ from run to run.
"""

import argparse
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")


def read_netlist(path):
    """Returns {instance: (cell, {pin: net})} of a flat netlist."""
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                    current = (match.group(2).lstrip("\\"), match.group(1), {})
                continue
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise SystemExit("%s: unread line in %s: %s" % (path, current[0], line.rstrip()))
            net = match.group(2).strip()
            if net:
                current[2][match.group(1)] = net.lstrip("\\").strip()
    if current is not None:
        raise SystemExit("%s: instance %s is not closed" % (path, current[0]))
    return cells


def kind(cell):
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "gate"
    if TIE.match(cell):
        return "tie"
    if cell.endswith("_ASAP7_75t_R") or cell.endswith("_ASAP7_75t_L") or cell.endswith("_ASAP7_75t_SL"):
        return "logic"
    return "macro"


def macro_outputs(lefs):
    """Output pins of each macro, from its LEF."""
    outputs = {}
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs.setdefault(macro, set()).add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def net_drivers(cells, outputs):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin in OUTPUT_PINS and kind(cell) != "macro" or base in outputs.get(cell, ()):
                if net in drivers:
                    raise SystemExit("net %s has two drivers" % net)
                drivers[net] = (name, pin)
    return drivers


def cone(cells, drivers, net, inside, leaves):
    """Collects the gates behind a net up to registers, gates, macros and ports."""
    stack = [net]
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None:
            leaves.add(("port", net))
            continue
        name, pin = driver
        cell_kind = kind(cells[name][0])
        if cell_kind in ("register", "gate", "macro"):
            leaves.add((cell_kind, name, pin))
            continue
        if name in inside:
            continue
        inside.add(name)
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist that the layout was built from")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, for its outputs")
    parser.add_argument("--expect-new", type=int, required=True, help="number of new registers the change adds")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    old = read_netlist(args.old)
    new = read_netlist(args.new)
    outputs = macro_outputs(args.lef)
    old_registers = {name for name, (cell, _) in old.items() if kind(cell) == "register"}
    new_registers = {name for name, (cell, _) in new.items() if kind(cell) == "register"}
    added = sorted(new_registers - old_registers)
    lost = sorted(old_registers - new_registers)
    if lost:
        raise SystemExit("registers of the layout missing from the new netlist: %s" % " ".join(lost[:20]))
    if len(added) != args.expect_new:
        raise SystemExit("%d new registers, %d expected: %s" % (len(added), args.expect_new, " ".join(added[:20])))
    for name in new:
        if name not in old and kind(new[name][0]) in ("gate", "macro"):
            raise SystemExit("new %s %s: only registers and logic can be added" % (new[name][0], name))

    # registers whose cone reads a new register
    drivers = net_drivers(new, outputs)
    added_set = set(added)
    changed = []
    for name in sorted(new_registers - added_set):
        leaves = set()
        cone(new, drivers, new[name][1]["D"], set(), leaves)
        if any(leaf[0] == "register" and leaf[1] in added_set for leaf in leaves):
            changed.append(name)

    # cones of new and changed registers, and their clocks
    copied = set()
    leaves = set()
    for name in added + changed:
        cone(new, drivers, new[name][1]["D"], copied, leaves)
    for name in added:
        cone(new, drivers, new[name][1]["CLK"], set(), leaves)

    # a net is new when a copied gate or a new register drives it
    def reference(net):
        driver = drivers.get(net)
        if driver is None:
            return "{port " + tcl_word(net) + "}"
        name, pin = driver
        if name in copied or name in added_set:
            return "{new " + tcl_word("eco_net_" + net) + "}"
        return "{pin " + tcl_word(name) + " " + pin + "}"

    # clock of a new register: existing registers on the same clock net, for the nearest tree leaf
    clock_peers = {}
    for name in added:
        net = new[name][1]["CLK"]
        peers = sorted(other for other in new_registers - added_set if new[other][1].get("CLK") == net)
        if not peers:
            raise SystemExit("new register %s has no existing register on its clock %s" % (name, net))
        clock_peers[name] = peers

    with open(args.out, "w") as patch:
        patch.write("# generated by scripts/eco_cones.py from %s and %s\n" % (args.old, args.new))
        patch.write("set eco_registers {\n")
        for name in added:
            patch.write("  {%s %s}\n" % (tcl_word(name), new[name][0]))
        patch.write("}\nset eco_gates {\n")
        for name in sorted(copied):
            patch.write("  {%s %s}\n" % (tcl_word("eco_" + name), new[name][0]))
        patch.write("}\n# cell pin net, where net is new NAME, pin INSTANCE PIN or port NAME\n")
        patch.write("set eco_pins {\n")
        for name in sorted(copied):
            for pin, net in sorted(new[name][1].items()):
                target = "{new " + tcl_word("eco_net_" + net) + "}" if pin in OUTPUT_PINS else reference(net)
                patch.write("  {%s %s %s}\n" % (tcl_word("eco_" + name), pin, target))
        for name in added:
            for pin, net in sorted(new[name][1].items()):
                if pin == "CLK":
                    continue
                target = "{new " + tcl_word("eco_net_" + net) + "}" if pin in OUTPUT_PINS else reference(net)
                patch.write("  {%s %s %s}\n" % (tcl_word(name), pin, target))
        patch.write("}\n# existing registers whose D pin takes a new cone\nset eco_changed {\n")
        for name in changed:
            patch.write("  {%s %s}\n" % (tcl_word(name), reference(new[name][1]["D"])))
        patch.write("}\n# new registers and the existing registers on their clock\nset eco_clock_peers {\n")
        for name in added:
            patch.write("  {%s {%s}}\n" % (tcl_word(name), " ".join(tcl_word(peer) for peer in clock_peers[name])))
        patch.write("}\n")

    print("new registers %d, changed registers %d, copied gates %d, cone leaves %d"
          % (len(added), len(changed), len(copied), len(leaves)))
    for name in changed:
        print("changed", name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
