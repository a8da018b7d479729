#!/usr/bin/env python3
"""Traces the stitched scan chains of a netlist and shifts a pattern through all of them in the simulator."""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

DECLARATIONS = {"wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor", "parameter", "localparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Unreadable(Exception):
    pass


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.parent[second] = first


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"(?<![\\\w.$])module\s+(%s)(.*?)(?<![\\\w.$])endmodule\b" % IDENTIFIER,
                                 text, re.S):
            name = plain(match.group(1))
            body = match.group(2).partition(";")[2]
            module = {"ports": [], "ranges": {}, "directions": {}, "instances": [], "assigns": []}
            for statement in body.split(";"):
                read_statement(path, name, module, statement.strip())
            modules[name] = module
    return modules


def read_statement(path, name, module, statement):
    if not statement:
        return
    words = re.match(r"([\w$]+)\s*(.*)", statement, re.S)
    keyword = words.group(1) if words else ""
    if keyword in ("input", "output", "inout") or keyword in DECLARATIONS:
        declared = re.match(r"(?:(?:wire|reg|logic|signed)\s+)*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$",
                            words.group(2), re.S)
        if keyword in ("parameter", "localparam"):
            return
        for signal in declared.group(3).split(","):
            signal = plain(signal.strip())
            if not signal:
                continue
            if declared.group(1) is not None:
                module["ranges"][signal] = (int(declared.group(1)), int(declared.group(2)))
            else:
                module["ranges"].setdefault(signal, None)
            if keyword in ("input", "output", "inout"):
                module["directions"][signal] = keyword
                module["ports"].append(signal)
        return
    if keyword == "assign":
        left, equals, right = words.group(2).partition("=")
        if not equals:
            raise Unreadable("%s: can't read in %s: %s" % (path, name, statement[:100]))
        module["assigns"].append((left.strip(), right.strip()))
        return
    instance = re.match(r"(%s)\s*(?:#\s*\(.*?\)\s*)?(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
    if not instance:
        raise Unreadable("%s: can't read in %s: %s" % (path, name, statement[:100]))
    connections = {}
    body = instance.group(3).strip()
    if body:
        for pin in re.finditer(r"\.\s*(%s)\s*\(" % IDENTIFIER, body):
            depth, start = 1, pin.end()
            position = start
            while depth:
                if position >= len(body):
                    raise Unreadable("%s: unbalanced connection in %s" % (path, instance.group(2)))
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            connections[plain(pin.group(1))] = body[start:position - 1].strip()
        if not connections:
            raise Unreadable("%s: %s is connected by position" % (path, instance.group(2)))
    module["instances"].append((plain(instance.group(1)), plain(instance.group(2)), connections))


def expression_bits(expression, ranges, scope):
    """Bits of a connection or assign expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable("can't read %s" % expression)
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expression_bits(part, ranges, scope)
        return bits
    constant = re.match(r"(\d+)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(character * 4 if character in "xXzZ" else format(int(character, 16), "04b")
                             for character in digits)
        else:
            binary = format(int(digits), "b")
        binary = binary.rjust(width, "0")[-width:]
        return ["const:" + character.lower() for character in binary]
    reference = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$", expression)
    if not reference:
        raise Unreadable("can't read %s" % expression)
    name = plain(reference.group(1))
    if name not in ranges:
        ranges[name] = None
    declared = ranges[name]
    if reference.group(2) is None:
        if declared is None:
            return [scope + name]
        high, low = declared
    else:
        high = int(reference.group(2))
        low = int(reference.group(3)) if reference.group(3) is not None else high
        if declared is None:
            raise Unreadable("%s is not a vector" % name)
    step = -1 if high >= low else 1
    return ["%s%s[%d]" % (scope, name, index) for index in range(high, low + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        depth += {"{": 1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def flatten(modules, name, scope, nets, cells):
    module = modules[name]
    for left, right in module["assigns"]:
        left_bits = expression_bits(left, module["ranges"], scope)
        right_bits = expression_bits(right, module["ranges"], scope)
        if len(left_bits) != len(right_bits):
            raise Unreadable("assign of %d bits from %d in %s" % (len(left_bits), len(right_bits), name))
        for first, second in zip(left_bits, right_bits):
            nets.join(first, second)
    for master, instance, connections in module["instances"]:
        path = scope + instance
        if master in modules:
            child = modules[master]
            for port, expression in connections.items():
                outer = expression_bits(expression, module["ranges"], scope)
                if port not in child["ranges"]:
                    raise Unreadable("%s has no port %s" % (master, port))
                inner = expression_bits(port, dict(child["ranges"]), path + "/")
                if outer and len(outer) != len(inner):
                    raise Unreadable("%s.%s joins %d bits to %d" % (path, port, len(outer), len(inner)))
                for first, second in zip(inner, outer):
                    nets.join(first, second)
            flatten(modules, master, path + "/", nets, cells)
        else:
            pins = {}
            for pin, expression in connections.items():
                bits = expression_bits(expression, module["ranges"], scope)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                for index, bit in enumerate(bits if len(bits) > 1 else []):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            cells.append((path, master, pins))


def index_loads(nets, cells):
    loads = {}
    for path, master, pins in cells:
        for pin, bit in pins.items():
            loads.setdefault(nets.find(bit), []).append((path, master, pin))
    return loads, {path: (master, pins) for path, master, pins in cells}


def trace(nets, loads, by_path, start, end, outputs):
    def next_stop(net):
        # next scan input or output, through buffers and inverters
        frontier, stops, seen = [(net, 0)], [], set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                stops.append(("port", outputs[current], inversions))
            for path, master, pin in loads.get(current, []):
                if pin == "SI" and master.startswith("SDFH"):
                    stops.append(("flop", path, inversions))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and "Y" in by_path[path][1]:
                    frontier.append((nets.find(by_path[path][1]["Y"]), inversions + master.startswith("INV")))
        return stops

    flops, inversions, net = [], 0, nets.find(start)
    while True:
        stops = next_stop(net)
        if len(stops) != 1:
            return flops, inversions, "reaches %s after %d flops" % (
                ", ".join("%s %s" % stop[:2] for stop in stops) or "nothing", len(flops))
        kind, name, count = stops[0]
        inversions += count
        if kind == "port":
            return flops, inversions, None if name == end else "ends at %s, not %s" % (name, end)
        if name in flops:
            return flops, inversions, "loops back to %s" % name
        flops.append(name)
        inversions += 1
        qn = by_path[name][1].get("QN")
        if qn is None:
            return flops, inversions, "%s has no QN connection" % name
        net = nets.find(qn)


def port_bits(module, port):
    declared = module["ranges"][port]
    if declared is None:
        return [port]
    high, low = declared
    step = -1 if high >= low else 1
    return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]


def write_bench(path, top, module, chains, clocks, period, pattern_length, seed):
    generator = random.Random(seed)
    cycles = max(len(chain["flops"]) for chain in chains) + pattern_length
    lines = ["module scan_shift_tb;", ""]
    for port in module["ports"]:
        declared = module["ranges"][port]
        width = "" if declared is None else "[%d:%d] " % declared
        if module["directions"][port] == "input":
            value = "1'b1" if port == "scan_en" else "'0"
            lines.append("  logic %s%s = %s;" % (width, port, value))
        else:
            lines.append("  wire %s%s;" % (width, port))
    lines.append("  int errors;")
    for number in range(len(chains)):
        lines.append("  int checked_%d;" % number)
        lines.append("  int wrong_%d;" % number)
    lines.append("")
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    .%s(%s)" % (port, port) for port in module["ports"]))
    lines += ["  );", ""]
    for clock in clocks:
        lines.append("  always #%g %s = !%s;" % (period / 2, clock, clock))
    lines.append("")
    for number, chain in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(pattern_length))
        lines.append("  localparam bit [0:%d] PATTERN_%d = %d'b%s;" % (pattern_length - 1, number, pattern_length, bits))
    lines += ["", "  initial begin", "    errors = 0;"]
    for number, chain in enumerate(chains):
        lines += ["    checked_%d = 0;" % number, "    wrong_%d = 0;" % number]
        lines.append("    %s = PATTERN_%d[0];" % (chain["in"], number))
    lines += ["    for (int cycle = 1; cycle <= %d; cycle++) begin" % cycles,
              "      @(negedge %s);" % clocks[0]]

    # the output after cycle edges carries the input of edge cycle - length, inverted by the chain's parity
    for number, chain in enumerate(chains):
        length = len(chain["flops"])
        lines += [
            "      if (cycle >= %d && cycle < %d) begin" % (length, length + pattern_length),
            "        checked_%d++;" % number,
            "        if (%s !== (PATTERN_%d[cycle - %d] ^ 1'b%d)) begin" % (chain["out"], number, length,
                                                                          chain["inversions"] % 2),
            "          if (errors < 20)",
            "            $display(\"chain %d: %s is %%b after %%0d edges, expected %%b\", %s, cycle, "
            "PATTERN_%d[cycle - %d] ^ 1'b%d);" % (number, chain["out"], chain["out"], number, length,
                                                  chain["inversions"] % 2),
            "          errors++;",
            "          wrong_%d++;" % number,
            "        end",
            "      end",
        ]
    for number, chain in enumerate(chains):
        lines += ["      if (cycle < %d)" % pattern_length,
                  "        %s = PATTERN_%d[cycle];" % (chain["in"], number)]
    lines += ["    end", ""]
    for number, chain in enumerate(chains):
        lines.append("    $display(\"CHAIN %s %s %d %%0d %%0d\", checked_%d, wrong_%d);"
                     % (chain["in"], chain["out"], len(chain["flops"]), number, number))
    lines += ["    if (errors == 0) begin",
              "      $display(\"SCAN PASS\");",
              "    end else begin",
              "      $error(\"%0d bits shifted out wrong\", errors);",
              "      $display(\"SCAN FAIL\");",
              "    end",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains that must be found")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--simulator", required=True,
                        help="command with {top} and {files}, run in the build folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--pattern", type=int, default=0, help="bits checked a chain; default its longest length")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        raise Unreadable("no module %s" % args.top)
    module = modules[args.top]
    nets, cells = Nets(), []
    flatten(modules, args.top, "", nets, cells)

    # chains by their ports
    inputs, outputs = [], {}
    for port in module["ports"]:
        if re.match(r"scan(_\w+)?_in$", port) and module["directions"][port] == "input":
            inputs += reversed(port_bits(module, port))
        elif re.match(r"scan(_\w+)?_out$", port) and module["directions"][port] == "output":
            for bit in port_bits(module, port):
                outputs[nets.find(bit)] = bit
    chains, failures = [], []
    loads, by_path = index_loads(nets, cells)
    for bit in inputs:
        end = re.sub(r"_in(\[|$)", r"_out\1", bit)
        flops, inversions, problem = trace(nets, loads, by_path, bit, end, outputs)
        chains.append({"in": bit, "out": end, "flops": flops, "inversions": inversions})
        print("chain %-16s to %-16s %5d flops, %s" % (bit, end, len(flops),
                                                     problem or "output %s" % ("inverted" if inversions % 2 else "true")))
        if problem:
            failures.append("%s %s" % (bit, problem))
    if len(inputs) != args.chains:
        failures.append("%d chains found, %d expected" % (len(inputs), args.chains))
    # spare flops, by their name prefix, stay off the chains
    spares = {path for path, master, _ in cells if master.startswith("SDFH") and path.split("/")[-1].startswith("spare_")}
    scan_flops = {path for path, master, _ in cells if master.startswith("SDFH")} - spares
    chained = set().union(*(chain["flops"] for chain in chains)) if chains else set()
    print("%d scan flops, %d on the chains, %d spare flops" % (len(scan_flops), len(chained), len(spares)))
    if chained & spares:
        failures.append("%d spare flops on the chains, %s among them" % (len(chained & spares), sorted(chained & spares)[0]))
    if scan_flops - chained:
        failures.append("%d scan flops on no chain, %s among them" % (len(scan_flops - chained),
                                                                     sorted(scan_flops - chained)[0]))
    if not scan_flops:
        failures.append("no scan flop")
    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        print("scan_shift: the chains can't be traced")
        return 1

    # simulation copy, every flavour on the kit's RVT models
    os.makedirs(args.out, exist_ok=True)
    sources = []
    for number, path in enumerate(args.netlists):
        copy = os.path.join(args.out, "netlist_%d.v" % number)
        with open(path) as original, open(copy, "w") as renamed:
            for line in original:
                renamed.write(re.sub(r"(_ASAP7_75t_)(SL|L|SRAM)\b", r"\1R", line))
        sources.append(copy)
    pattern_length = args.pattern or max(len(chain["flops"]) for chain in chains)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    cycles = write_bench(bench, args.top, module, chains, args.clock, args.period, pattern_length, args.seed)
    print("shifting %d cycles, %d bits checked a chain" % (cycles, pattern_length))

    files = " ".join(shlex.quote(os.path.abspath(path)) for path in args.model + sources + [bench])
    command = args.simulator.format(top="scan_shift_tb", files=files)
    log = os.path.join(args.out, "simulation.log")
    with open(log, "w") as output:
        status = subprocess.call(command, shell=True, stdout=output, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    reported = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["CHAIN"] and len(words) == 6:
            reported[words[1]] = (int(words[3]), int(words[4]), int(words[5]))
    for line in [line for line in lines if line.startswith("chain ")][:10]:
        print(line)
    for chain in chains:
        length, checked, wrong = reported.get(chain["in"], (None, None, None))
        if length != len(chain["flops"]) or checked != pattern_length:
            failures.append("%s: no result in %s" % (chain["in"], log))
        else:
            print("chain %-16s %5d flops, %d bits checked, %d wrong" % (chain["in"], length, checked, wrong))
            if wrong:
                failures.append("%s: %d bits wrong" % (chain["in"], wrong))
    results = [line.strip() for line in lines if line.strip() in ("SCAN PASS", "SCAN FAIL")]
    passed = status == 0 and results == ["SCAN PASS"] and not failures
    if not passed:
        print("\n".join(line for line in lines[-12:] if not line.startswith("chain ")))
        print("scan_shift: FAIL, simulator exit %d, log %s" % (status, log))
        return 1
    print("scan_shift: %d chains shifted %d bits each without error" % (len(chains), pattern_length))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print("scan_shift: can't check: %s" % error)
        sys.exit(1)
