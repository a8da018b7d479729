#!/usr/bin/env python3
"""Compares two hand-off sets of the top or of the tile, as the integration notes give them.

    handoff_compare.py --run LABEL --base build/handoff/pmd_top --new build/handoff/pmd_top_eco \
        --corner slow --corner typical --corner fast --out eco_against_1_1.rst
    handoff_compare.py --cell pmd_tile --run LABEL --base build/handoff/pmd_tile \
        --new build/handoff/pmd_tile_1200 --corner slow --purpose TEXT --out tile_1200_against_1_1.rst

The abstract's pins and their shapes, the netlist's ports and, at the top, the field bus pin order
must be equal: the script exits 1 if any differs. The timing arcs of the Liberty views at each corner
are listed where they differ, grouped by port bus and kind of arc, with the largest change of any
table value. PURPOSE, where given, opens the notes with what the comparison stands for. With
--supply-layers the supply pins must be equal on those layers only, and their other shapes are
counted.
"""

import argparse
import collections
import os
import re
import sys

CELL = "pmd_top"
# cells whose abstract holds the field bus
FIELD_BUS_CELLS = ("pmd_top",)
FIELD_BUS = ("fb_in_valid", "fb_in_data", "fb_out_valid", "fb_out_data")
# A change of a table value at most TOLERANCE_PS counts as none; one at most LIST_PS is counted but
# not listed. Pin capacitances are listed where they move by more than CAPACITANCE_FF.
TOLERANCE_PS = 0.05
LIST_PS = 2.0
CAPACITANCE_FF = 0.05


def fail(message):
    sys.exit("handoff_compare: " + message)


# ---------------------------------------------------------------------------------------------
# LEF

def lef_pins(path):
    """Pins of the macro: name -> (direction, use, sorted shapes (layer, x0, y0, x1, y1)), and its size."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (CELL, CELL), text, re.S | re.M)
    if not macro:
        fail(f"{path}: no macro {CELL}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin = found.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        shapes, layer = [], None
        for statement in pin.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
            elif words[0] in ("DIRECTION", "USE", "SHAPE", "CLASS", "ANTENNAGATEAREA",
                              "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                continue
            else:
                fail(f"{path}: pin {name}: statement {words[0]} not read")
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        fail(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def field_bus_order(pins):
    """The field bus pins in order along the edge that holds them, by their first shape's centre."""
    centres = []
    for name, (_, _, shapes) in pins.items():
        if re.sub(r"\[\d+\]$", "", name) in FIELD_BUS:
            _, x0, y0, x1, y1 = shapes[0]
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2, name))
    if not centres:
        fail("no field bus pins")
    xs = [c[0] for c in centres]
    ys = [c[1] for c in centres]
    # along the edge: the coordinate that varies the more
    along = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    return [c[2] for c in sorted(centres, key=lambda c: (c[along], c[1 - along]))]


# ---------------------------------------------------------------------------------------------
# netlist

def netlist_ports(path):
    """Ports of module pmd_top: name -> (direction, width)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % CELL, text, re.S)
    if not module:
        fail(f"{path}: no module {CELL}")
    order = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    for found in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);",
                             module.group(2)):
        direction, _, high, low, names = found.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width, (int(high), int(low)) if high is not None else None)
    missing = [name for name in order if name not in ports]
    if missing or len(order) != len(ports):
        fail(f"{path}: port list and declarations differ ({missing[:3]})")
    return order, ports


# ---------------------------------------------------------------------------------------------
# Liberty

def liberty_groups(text):
    """Parses Liberty into nested (kind, argument, attributes, children)."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    position = 0

    def group(kind, argument):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, argument, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, ",".join(arguments)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(arguments)
            else:
                fail(f"Liberty: unexpected token {tokens[position]!r} after {name!r}")
        fail("Liberty: unbalanced braces")

    if tokens[:1] != ["library"]:
        fail("Liberty: no library group")
    position = 4  # library ( name ) {
    while tokens[position - 1] != "{":
        position += 1
    return group("library", "")


def numbers(text):
    return [float(number) for number in text.replace(",", " ").split()]


def liberty_arcs(path):
    """Timing arcs of the cell: (pin, related pin, type, copy) -> {table: (index_1, index_2, rows)}, with
    times in ps; and the pins' capacitances."""
    library = liberty_groups(open(path).read())
    unit = library[2].get("time_unit", "1ns")
    scale = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}.get(unit)
    if scale is None:
        fail(f"{path}: time unit {unit} not read")
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1]] = [numbers(child[2][name][0][0]) if name in child[2] else None
                                   for name in ("index_1", "index_2")]
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == CELL]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {CELL}")
    arcs, capacitance = {}, {}

    def pins_of(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pins_of(child)

    for pin in pins_of(cells[0]):
        if "capacitance" in pin[2]:
            capacitance[pin[1]] = float(pin[2]["capacitance"])
        copies = collections.Counter()
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            key = (pin[1], attributes.get("related_pin", "?"), attributes.get("timing_type", "combinational"))
            copies[key] += 1
            key = key + (copies[key],)
            tables = {}
            for table in timing[3]:
                values = table[2].get("values")
                if values is None:
                    fail(f"{path}: {key} {table[0]} has no values")
                index = list(templates.get(table[1], [None, None]))
                for position, name in enumerate(("index_1", "index_2")):
                    if name in table[2]:
                        index[position] = numbers(table[2][name][0][0])
                rows = [numbers(row) for row in values[0]]
                if index[1] is None and len(rows) == 1:
                    # one variable: a single row over index_1
                    rows = [[value] for value in rows[0]]
                if index[0] is not None and len(rows) != len(index[0]):
                    fail(f"{path}: {key} {table[0]} has {len(rows)} rows for {len(index[0])} index values")
                tables[table[0]] = (index[0], index[1], [[value * scale for value in row] for row in rows])
            arcs[key] = tables
    if not arcs:
        fail(f"{path}: no timing arcs")
    return arcs, capacitance


def locate(axis, value):
    """Position of value on an axis as (lower index, weight), or None outside it."""
    if axis is None:
        return 0, 0.0
    if len(axis) == 1:
        return (0, 0.0) if abs(axis[0] - value) < 1e-6 else None
    if value < axis[0] - 1e-6 or value > axis[-1] + 1e-6:
        return None
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] + 1e-6:
            return index, min(1.0, max(0.0, (value - axis[index]) / (axis[index + 1] - axis[index])))
    return len(axis) - 2, 1.0


def table_at(table, first, second):
    """The table's value at (first, second), bilinear between its points; None outside them."""
    index_1, index_2, rows = table
    one, two = locate(index_1, first), locate(index_2, second)
    if one is None or two is None:
        return None
    (i, u), (j, v) = one, two

    def value(row, column):
        return rows[min(row, len(rows) - 1)][min(column, len(rows[0]) - 1)]

    return ((1 - u) * (1 - v) * value(i, j) + u * (1 - v) * value(i + 1, j)
            + (1 - u) * v * value(i, j + 1) + u * v * value(i + 1, j + 1))


def table_change(old, new):
    """Largest change of the new table against the old, at the old table's points that lie within the
    new table's range; None if none does."""
    index_1, index_2, rows = old
    largest = None
    for i, first in enumerate(index_1 if index_1 is not None else [0.0]):
        for j, second in enumerate(index_2 if index_2 is not None else [0.0]):
            other = table_at(new, first, second)
            if other is None:
                continue
            delta = other - rows[i][j]
            if largest is None or abs(delta) > abs(largest):
                largest = delta
    return largest


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_range(pins):
    bits = sorted({int(found.group(1)) for found in (re.search(r"\[(\d+)\]$", pin) for pin in pins) if found})
    if not bits:
        return ""
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(spans))


def compare_liberty(base_path, new_path):
    """Arcs that differ, grouped by port bus, related pin, arc type and kind of change."""
    base, base_cap = liberty_arcs(base_path)
    new, new_cap = liberty_arcs(new_path)
    groups = collections.OrderedDict()
    small = 0
    for key in sorted(set(base) | set(new)):
        pin, related, kind = key[0], key[1], key[2]
        largest = None
        if key not in base or key not in new:
            change = "added" if key not in base else "removed"
        else:
            change = "changed"
            for table in sorted(set(base[key]) | set(new[key])):
                if table not in base[key] or table not in new[key]:
                    change = "tables differ"
                    break
                delta = table_change(base[key][table], new[key][table])
                if delta is None:
                    change = "no shared table point"
                    break
                if largest is None or abs(delta) > abs(largest):
                    largest = delta
            if change == "changed" and abs(largest) <= TOLERANCE_PS:
                continue
            if change == "changed" and abs(largest) <= LIST_PS:
                small += 1
                continue
        group = groups.setdefault((bus_of(pin), related, kind, change), {"pins": set(), "arcs": 0, "largest": []})
        group["pins"].add(pin)
        group["arcs"] += 1
        if largest is not None:
            group["largest"].append(largest)
    capacitance = [(pin, base_cap.get(pin), new_cap.get(pin)) for pin in sorted(set(base_cap) | set(new_cap))
                   if base_cap.get(pin) is None or new_cap.get(pin) is None
                   or abs(base_cap[pin] - new_cap[pin]) > CAPACITANCE_FF]
    return len(base), len(new), groups, small, capacitance


# ---------------------------------------------------------------------------------------------

def main():
    global CELL
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--cell", default=CELL, choices=["pmd_top", "pmd_tile"])
    parser.add_argument("--purpose", help="a paragraph on what the comparison stands for")
    parser.add_argument("--supply-layers", help="layers, such as M8,M9, on which alone the supply pins must be equal")
    parser.add_argument("--base", required=True, help="folder of the earlier set")
    parser.add_argument("--new", required=True, help="folder of the set compared with it")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    CELL = args.cell

    def view(folder, name):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing")
        return path

    failures = []
    lines = [f".. Generated by scripts/handoff_compare.py from run {args.run}; do not edit.", ""]
    if args.purpose:
        lines += [args.purpose, ""]

    base_size, base_pins = lef_pins(view(args.base, f"{CELL}.lef"))
    new_size, new_pins = lef_pins(view(args.new, f"{CELL}.lef"))
    shapes = sum(len(pin[2]) for pin in base_pins.values())
    # With --supply-layers the supply pins are held on those layers alone, and their shapes on the
    # others are counted beside the earlier set's.
    held = set(args.supply_layers.split(",")) if args.supply_layers else None
    supply_notes = []

    def held_pin(pins, name):
        pin = pins.get(name)
        if pin is None or held is None or pin[1] not in ("POWER", "GROUND"):
            return pin
        return pin[:2] + ([shape for shape in pin[2] if shape[0] in held],)

    for name in sorted(set(base_pins) | set(new_pins)):
        if held is not None and name in base_pins and name in new_pins and base_pins[name][1] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for pins in (base_pins, new_pins) for shape in pins[name][2]} - held)
            for layer in layers:
                before, after = ([shape for shape in pins[name][2] if shape[0] == layer] for pins in (base_pins, new_pins))
                if before != after:
                    supply_notes.append(f"{name} on {layer}, {len(after)} shapes ({len(before)} before, "
                                        f"{len(set(after) - set(before))} new)")
    pin_diff = sorted(name for name in set(base_pins) | set(new_pins)
                      if held_pin(base_pins, name) != held_pin(new_pins, name))
    if base_size != new_size:
        failures.append(f"abstract size {base_size} against {new_size}")
    if pin_diff:
        failures.append(f"{len(pin_diff)} abstract pins differ, first {pin_diff[:5]}")
    equal = "equal to the earlier set" if held is None else \
        f"equal to the earlier set, the supply pins on {', '.join(sorted(held))}"
    lines.append(f"* Abstract: {len(new_pins)} pins with {shapes} shapes, size {new_size[0]} x {new_size[1]} um; "
                 + (equal + "." if not pin_diff and base_size == new_size
                    else f"{len(pin_diff)} pins differ ({', '.join(pin_diff[:5])}).")
                 + (f" Supply shapes on other layers differ: {'; '.join(supply_notes)}." if supply_notes else ""))

    if CELL in FIELD_BUS_CELLS:
        base_order, new_order = field_bus_order(base_pins), field_bus_order(new_pins)
        if base_order != new_order:
            first = next(index for index, (a, b) in enumerate(zip(base_order + [None] * 9, new_order + [None] * 9))
                         if a != b)
            failures.append(f"field bus pin order differs from position {first}")
        lines.append(f"* Field bus: {len(new_order)} pins, "
                     + ("in the same order." if base_order == new_order else "in another order."))

    base_list, base_ports = netlist_ports(view(args.base, f"{CELL}.v"))
    new_list, new_ports = netlist_ports(view(args.new, f"{CELL}.v"))
    port_diff = sorted(name for name in set(base_ports) | set(new_ports) if base_ports.get(name) != new_ports.get(name))
    if port_diff or base_list != new_list:
        failures.append(f"netlist ports differ: {port_diff[:5]}" if port_diff else "netlist port order differs")
    bits = sum(width for _, width, _ in new_ports.values())
    lines.append(f"* Netlist: {len(new_ports)} ports, {bits} bits; "
                 + ("equal in name, direction, width and order." if not port_diff and base_list == new_list
                    else "they differ."))
    lines.append("")

    rows = []
    for corner in args.corner:
        name = f"{CELL}_{corner}.lib"
        count_base, count_new, groups, small, capacitance = compare_liberty(view(args.base, name), view(args.new, name))
        listed = sum(group["arcs"] for group in groups.values())
        lines.append(f"* Liberty at {corner}: {count_new} arcs ({count_base} before); {listed} differ by more than "
                     f"{LIST_PS:g} ps or in their tables and are listed, {small} more by {TOLERANCE_PS:g} to "
                     f"{LIST_PS:g} ps; {len(capacitance)} pin capacitances move by more than {CAPACITANCE_FF:g} fF.")
        for (bus, related, kind, change), group in groups.items():
            largest = group["largest"]
            if largest:
                low, high = min(largest), max(largest)
                figure = f"{low:+.1f}" if abs(high - low) < 0.05 else f"{low:+.1f} to {high:+.1f}"
            else:
                figure = "-"
            rng = bit_range(group["pins"])
            rows.append([corner, f"``{bus}{'[' + rng + ']' if rng else ''}``", f"``{related}``", kind, change,
                         str(group["arcs"]), figure])
        for pin, one, two in capacitance:
            rows.append([corner, f"``{pin}``", "-", "capacitance", "changed", "-",
                         f"{one} to {two} fF" if one is not None and two is not None else "added or removed"])
    lines.append("")
    if rows:
        lines += [".. list-table::", "   :header-rows: 1", ""]
        header = ["corner", "pins", "related pin", "arc", "change", "arcs", "change of the table values (ps)"]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
    else:
        lines.append("No timing arc differs.")
    open(args.out, "w").write("\n".join(lines) + "\n")
    for line in lines[2:]:
        if line.startswith("*"):
            print(line[2:])
    print(f"{len(rows)} rows of differences in {args.out}")
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)
    print("handoff_compare: " + ("pins, shapes, field bus order and ports equal" if CELL in FIELD_BUS_CELLS
                                 else "pins, shapes and ports equal"))


if __name__ == "__main__":
    main()
