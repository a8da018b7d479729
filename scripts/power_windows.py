#!/usr/bin/env python3
"""Power of a level in a window other than the sign-off one.

The windows are the level's configuration's and those that its workload run prints at the level's
clock, with scripts/power_window.sv bound in; the two must agree. Usage:

    power_windows.py --config signoff/pmd_tile.toml --bench top|files|plusargs
    power_windows.py --config signoff/pmd_tile.toml --figures RUN.log --window whole --out build/power/pmd_tile.whole
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

WINDOWS = ("whole", "quiet", "deposit")
RUN_FIGURES = ("clock_period_ns", "quiet_from_ns", "quiet_to_ns", "deposit_from_ns", "deposit_to_ns")
# the run prints times to the picosecond
TOLERANCE_NS = 0.001


def fail(text):
    sys.exit("power windows: " + text)


def read_toml(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("%s can't be read: %s" % (path, error))


def config_files(path):
    """The configuration and every file that it includes, the configuration first."""
    found = [(path, read_toml(path))]
    include = found[0][1].get("include", [])
    for name in [include] if isinstance(include, str) else include:
        found += config_files(name)
    return found


def setting(files, table, key):
    for path, data in files:
        if key in data.get(table, {}):
            return data[table][key]
    return None


def level_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def design(files):
    name = next((data["design"] for _, data in files if "design" in data), None)
    if name is None:
        fail("%s names no design" % files[0][0])
    try:
        return json.load(open(name))
    except (OSError, ValueError) as error:
        fail("%s can't be read: %s" % (name, error))


def level_period(files):
    clocks = design(files).get("clocks") or []
    if not clocks or clocks[0].get("period_ns") is None:
        fail("the design of %s gives no clock period" % files[0][0])
    return float(clocks[0]["period_ns"])


def bench(files, part):
    """The workload run as sign-off makes it: the level's sources and its bench, the configuration's
    workload, and the level's first clock period added last."""
    spec = design(files)
    if part == "top":
        return spec["bench"]["top"]
    if part == "files":
        names = []
        for name in spec["files"] + spec["bench"]["files"]:
            if name not in names:
                names.append(name)
        return " ".join(names)
    workload = setting(files, "power", "workload")
    if not workload or not workload.startswith("+"):
        fail("%s has no workload plusargs under [power]" % files[0][0])
    return "%s +period_ns=%s" % (workload, level_period(files))


def expand(text, variables):
    for name, value in sorted(variables.items(), key=lambda item: -len(item[0])):
        text = text.replace("$" + name, value)
    return text


def missing_inputs(files, defines):
    """Layout files that the power check reads: [files] and the macros' views, as the configuration
    names them."""
    variables = {name: str(value) for _, data in reversed(files) for name, value in data.get("vars", {}).items()}
    variables.update(define.split("=", 1) for define in defines)
    variables.update({name: os.environ[name] for name in ("FLOW_HOME", "PDK_ROOT") if name in os.environ})
    paths = []
    for _, data in files:
        paths += list(data.get("files", {}).values())
        for macro in data.get("macro", []):
            for key in ("lef", "gds"):
                if key in macro:
                    paths.append(macro[key])
            if isinstance(macro.get("lib"), dict):
                paths += list(macro["lib"].values())
    missing = []
    for path in paths:
        path = expand(path, variables)
        if "$" in path:
            fail("%s: %s holds a variable that is not set" % (files[0][0], path))
        if not glob.glob(path) or not all(os.path.getsize(name) for name in glob.glob(path)):
            missing.append(path)
    return missing


def run_figures(log):
    try:
        text = open(log).read()
    except OSError as error:
        fail("%s can't be read: %s" % (log, error))
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail("the workload run in %s did not pass" % log)
    figures = {}
    for name, number in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M):
        try:
            figures[name] = float(number)
        except ValueError:
            fail("%s: unreadable figure %s %s" % (log, name, number))
    absent = [name for name in RUN_FIGURES if name not in figures]
    if absent:
        fail("the run in %s printed no %s, which scripts/power_window.sv prints when it is bound in"
             % (log, ", ".join(absent)))
    return figures


def windows(files, figures, log):
    """The level's windows, once its configuration and the run agree."""
    config = files[0][0]
    period = level_period(files)
    if abs(figures["clock_period_ns"] - period) > TOLERANCE_NS:
        fail("the run in %s has a clock of %.4f ns, and %s's level %.3f ns"
             % (log, figures["clock_period_ns"], config, period))
    deposit = []
    for side in ("from", "to"):
        value = files[0][1].get("power", {}).get("%s_ns" % side)
        if isinstance(value, str):
            if value not in figures:
                fail("%s: power %s_ns names %s, which the run in %s does not print" % (config, side, value, log))
            value = figures[value]
        if not isinstance(value, (int, float)):
            fail("%s has no deposit window (power %s_ns)" % (config, side))
        deposit.append(float(value))
    printed = (figures["deposit_from_ns"], figures["deposit_to_ns"])
    if any(abs(mine - theirs) > TOLERANCE_NS for mine, theirs in zip(deposit, printed)):
        fail("%s has the deposit window %.3f to %.3f ns, the workload run at %.3f ns (%s) %.3f to %.3f ns"
             % (config, deposit[0], deposit[1], period, log, printed[0], printed[1]))
    return {"whole": None, "quiet": (figures["quiet_from_ns"], figures["quiet_to_ns"]), "deposit": tuple(deposit)}


def variant(text, config, name, window):
    """The configuration with its [power] window set to the one given, or removed for the whole run."""
    lines = text.splitlines(keepends=True)
    table = None
    found = {}
    for index, line in enumerate(lines):
        header = re.match(r"\s*\[\[?\s*([^\]\s]+)\s*\]\]?\s*(#.*)?$", line)
        if header:
            table = header.group(1)
            continue
        key = re.match(r"\s*(from_ns|to_ns)\s*=", line)
        if key and table == "power":
            found.setdefault(key.group(1), []).append(index)
    if sorted(found) != ["from_ns", "to_ns"] or any(len(places) != 1 for places in found.values()):
        fail("%s has no single from_ns and to_ns under [power]" % config)
    for side, value in zip(("from_ns", "to_ns"), window or (None, None)):
        index = found[side][0]
        lines[index] = "" if value is None else "%s = %.3f\n" % (side, value)
    result = 'name = "%s"\n' % name + "".join(lines)
    power = tomllib.loads(result).get("power", {})
    if (power.get("from_ns"), power.get("to_ns")) != ((None, None) if window is None else
                                                      tuple(round(value, 3) for value in window)):
        fail("the window of the copy of %s was not set" % config)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--bench", choices=("top", "files", "plusargs"), help="print a part of the workload run")
    parser.add_argument("--inputs", action="store_true", help="check only that the layout files are there")
    parser.add_argument("--figures", help="log of the workload run at the level's clock")
    parser.add_argument("--window", choices=WINDOWS)
    parser.add_argument("--check", action="store_true", help="check the windows, and run nothing")
    parser.add_argument("--out")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--define", action="append", default=[])
    args = parser.parse_args()

    files = config_files(args.config)
    name = level_name(args.config)
    if args.bench:
        print(bench(files, args.bench))
        return
    missing = missing_inputs(files, args.define)
    if missing:
        fail("%s: %s %s missing, so the level's layout is not built" % (
            name, ", ".join(missing), "is" if len(missing) == 1 else "are"))
    if args.inputs:
        return
    if not args.figures:
        fail("--figures names no workload run")
    found = windows(files, run_figures(args.figures), args.figures)
    print("%s windows: deposit %.3f to %.3f ns, quiet %.3f to %.3f ns, at %.3f ns" % (
        name, *found["deposit"], *found["quiet"], level_period(files)))
    if args.check:
        return
    if not (args.window and args.out):
        fail("--window and --out are needed for a power run")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    config = args.out + ".toml"
    with open(args.config) as source, open(config, "w") as copy:
        copy.write(variant(source.read(), args.config, name, found[args.window]))

    command = ["signoff", "run", config, "--only", "power", "-j", args.threads, "--out", args.out]
    for define in args.define:
        command += ["-D", define]
    with open(args.out + ".log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    report = os.path.join(args.out, "report.json")
    if result.returncode != 0 or not os.path.exists(report):
        fail("the power run failed, see %s.log" % args.out)
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail("%s has no power figures" % report)
    print("%s %s power_mw %.2f without_macros_mw %.2f" % (
        name, args.window, figures["power_mw"], figures["power_mw"] - figures["macro_power_mw"]))


if __name__ == "__main__":
    main()
