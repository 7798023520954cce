#!/usr/bin/env python3
# Elbaite-PTM idle and full-load power

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

LIMIT = 0.14

SAIF_NET = re.compile(
    r"\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TZ\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TB\s+(\d+)\)\s+\(TC\s+(\d+)\)\)")
UNNAMED_SAIF = re.compile(r"unnamedblk\d+")
UNNAMED_NETLIST = re.compile(r"\$\d+")
REGISTER_SUFFIX = re.compile(r"(.*)\$_[A-Z0-9_]+_$")
TRAILING_INDEX = re.compile(r"(.*)\[(\d+)\]")


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


# Window

def window(arguments):
    figures = {}
    passed = False
    with open(arguments.log) as log:
        for line in log:
            if line.startswith("FIGURE "):
                fields = line.split()
                figures[fields[1]] = fields[2]
            if line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        fail(f"{arguments.log} has no BENCH PASS")
    names = {"idle": ("idle_from_ns", "idle_to_ns"), "sustained": ("load_from_ns", "load_to_ns")}
    if arguments.test not in names:
        fail(f"no power window is defined for the {arguments.test} run")
    try:
        start, end = (float(figures[name]) for name in names[arguments.test])
    except (KeyError, ValueError):
        fail(f"{arguments.log} lacks the figures {' and '.join(names[arguments.test])}")
    if not 0 < start < end:
        fail(f"window {start} to {end} ns in {arguments.log} is empty")
    print(f"{start:.3f} {end:.3f}")


# SAIF

def key_of(parts, unnamed):
    return "/".join(part for part in parts if not unnamed.fullmatch(part))


def read_saif(path, scope):
    """Return (duration, {bit key: (T1, TC)}, set of instance keys) below scope."""
    scope_parts = scope.split("/")
    stack = []
    kinds = []
    duration = None
    timescale = None
    bits = {}
    instances = set()
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE"):
                fields = text.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: unparsed instance line")
                stack.append(fields[1])
                kinds.append("instance")
                if stack[:len(scope_parts)] == scope_parts:
                    instances.add(key_of(stack[len(scope_parts):], UNNAMED_SAIF))
                continue
            if text.startswith("(NET"):
                kinds.append("net")
                continue
            if text == ")":
                if kinds and kinds.pop() == "instance":
                    stack.pop()
                continue
            match = SAIF_NET.fullmatch(text)
            if match:
                if stack[:len(scope_parts)] == scope_parts:
                    name = match.group(1).replace("\\", "")
                    key = key_of(stack[len(scope_parts):] + [name], UNNAMED_SAIF)
                    bits[key] = (int(match.group(3)), int(match.group(7)))
                continue
            if text.startswith("(DURATION"):
                duration = int(text.strip("()").split()[1])
            elif text.startswith("(TIMESCALE"):
                timescale = text.strip("()").split()[1]
            elif text.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER",
                                  "(VERSION", "(DATE", "(DESIGN", "(VENDOR")):
                pass
            else:
                fail(f"{path}:{number}: unparsed line {text[:60]!r}")
    if duration is None or timescale != "1ps":
        fail(f"{path} lacks DURATION or is not in 1ps steps (TIMESCALE {timescale})")
    if not bits:
        fail(f"{path} holds no nets below {scope}")
    return duration, bits, instances


def window_activity(end_path, start_path, scope):
    """Subtract the run up to the window's start from the run up to its end."""
    end_duration, end_bits, instances = read_saif(end_path, scope)
    start_duration, start_bits, _ = read_saif(start_path, scope)
    duration = end_duration - start_duration
    if duration <= 0:
        fail(f"{end_path} does not end after {start_path}")
    activity = {}
    for key, (high, toggles) in end_bits.items():
        early_high, early_toggles = start_bits.get(key, (0, 0))
        activity[key] = (max(0, toggles - early_toggles), min(1.0, max(0.0, (high - early_high) / duration)))
    return duration, activity, instances


# Netlist names

def register_key(name):
    """Key of a register bit from its instance name, or None for other cells."""
    match = REGISTER_SUFFIX.fullmatch(name.replace("\\", ""))
    if not match:
        return None
    return key_of(re.split(r"[/.]", match.group(1)), UNNAMED_NETLIST)


def instance_key(name):
    return key_of(re.split(r"[/.]", name.replace("\\", "")), UNNAMED_NETLIST)


def split_indices(key):
    """Split a key into its base name and trailing indices: a/b[2][5] gives (a/b, [2, 5])."""
    indices = []
    while True:
        match = TRAILING_INDEX.fullmatch(key)
        if not match:
            return key, indices[::-1]
        key = match.group(1)
        indices.append(int(match.group(2)))


class ArrayMap:
    """Synthesis flattens an unpacked array, element 0 and bit 0 first, and names its bits either
    name[flat bit] or name[word][bit in word], a word holding several elements. The simulation
    names them name[element]...[bit]. The word size is read from the netlist's own names."""

    def __init__(self, activity, register_keys):
        self.families = defaultdict(list)
        for key in activity:
            base, indices = split_indices(key)
            if len(indices) >= 2:
                self.families[base].append((tuple(indices), key))
        self.word = defaultdict(int)
        for key in register_keys:
            base, indices = split_indices(key)
            if len(indices) == 2 and indices[0] == 0:
                self.word[base] = max(self.word[base], indices[1] + 1)
        self.flat = {}

    def order(self, base):
        if base not in self.flat:
            entries = sorted(self.families[base])
            width = len({indices[-1] for indices, _ in entries})
            self.flat[base] = (width, [key for _, key in entries])
        return self.flat[base]

    def lookup(self, key, activity):
        base, indices = split_indices(key)
        if base not in self.families or len(indices) not in (1, 2):
            return None
        width, keys = self.order(base)
        if len(indices) == 1:
            flat = indices[0]
        else:
            word = -(-self.word[base] // width) * width
            flat = indices[0] * word + indices[1]
        return activity[keys[flat]] if flat < len(keys) else None


def activity_command(pin, toggles, duty, duration_ps):
    density = toggles / duration_ps
    return f"set_power_activity -pins {{{pin}}} -density {density:.6e} -duty {duty:.4f}"


def activity(arguments):
    duration, bits, instances = window_activity(arguments.saif_end, arguments.saif_start, arguments.scope)
    print(f"window {duration / 1000:.3f} ns, {len(bits)} traced bits below {arguments.scope}")

    # Read the netlist inventory
    registers = []
    cells = []
    ports = []
    with open(arguments.inventory) as inventory:
        for number, line in enumerate(inventory, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port" and len(fields) == 3:
                ports.append((fields[1], fields[2]))
            elif fields[0] == "register" and len(fields) >= 4:
                registers.append((fields[1], fields[2], register_key(fields[1]), fields[3:]))
            elif fields[0] in ("gate", "cell") and len(fields) >= 4:
                cells.append((fields[1], fields[2], fields[3:]))
            else:
                fail(f"{arguments.inventory}:{number}: unparsed line")
    if not registers:
        fail(f"{arguments.inventory} lists no registers")

    commands = []
    counts = Counter()
    missing = Counter()
    arrays = ArrayMap(bits, [key for _, _, key, _ in registers if key])

    # Annotate register outputs; QN carries the inverted state
    for name, master, key, outputs in registers:
        if key is None:
            counts["registers unmatched"] += 1
            missing["(no RTL name)"] += 1
            continue
        found = bits.get(key) or arrays.lookup(key, bits)
        if found is None:
            counts["registers unmatched"] += 1
            missing[re.sub(r"\[\d+\]", "[]", key)] += 1
            continue
        toggles, duty = found
        for output in outputs:
            if output not in ("Q", "QN"):
                fail(f"register {name} ({master}) has an output {output} of unknown polarity")
            commands.append(activity_command(f"{name}/{output}", toggles, 1.0 - duty if output == "QN" else duty, duration))
        counts["registers annotated"] += 1

    # Annotate outputs of cells that the RTL instantiates by name: clock gates, SRAMs, the lane macro
    for name, master, outputs in cells:
        key = instance_key(name)
        if key not in instances:
            continue
        for output in outputs:
            found = bits.get(f"{key}/{output}")
            if found is None:
                counts["named cell outputs unmatched"] += 1
                print(f"output {name}/{output} has no traced net")
                continue
            commands.append(activity_command(f"{name}/{output}", found[0], found[1], duration))
            counts["named cell outputs annotated"] += 1
        counts["named cells"] += 1

    # Annotate the level's inputs, its clock included
    for name, direction in ports:
        if direction != "INPUT":
            continue
        found = bits.get(name)
        if found is None:
            counts["inputs unmatched"] += 1
            print(f"input {name} has no traced net")
            continue
        commands.append(activity_command(name, found[0], found[1], duration).replace("-pins", "-input_ports"))
        counts["inputs annotated"] += 1

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Generated by scripts/power_ratio.py from {arguments.saif_end} and {arguments.saif_start}\n")
        tcl.write("\n".join(commands) + "\n")
    for name in sorted(counts):
        print(f"{name:30s} {counts[name]}")
    for stem, count in missing.most_common(10):
        print(f"  unmatched {count:6d} {stem}")

    share = counts["registers annotated"] / len(registers)
    print(f"register coverage {100 * share:.1f}% (bar {100 * arguments.min_coverage:.0f}%)")
    if share < arguments.min_coverage:
        fail(f"only {100 * share:.1f}% of the registers have simulated activity")
    unmatched = counts["inputs unmatched"] + counts["named cell outputs unmatched"]
    if unmatched:
        fail(f"{unmatched} inputs and named cell outputs have no simulated activity")


# Judgement

def standard_cell_power(path):
    try:
        with open(path) as report:
            groups = json.load(report)
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} is not a readable power report ({error})")
    return total - macro - pad


def clock_tree_power(path):
    """Return (cells, switching, total) of the clock tree in watts."""
    try:
        with open(path) as report:
            fields = report.read().split()
        values = dict(zip(fields[::2], fields[1::2]))
        return int(values["cells"]), float(values["switching"]), float(values["total"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path} is not a readable clock tree report ({error})")


def judge(arguments):
    # The bench traces u_lane0 only, so the block figure holds for one lane
    if "ptm" in arguments.levels:
        try:
            with open(f"{arguments.dir}/ptm/inventory.txt") as inventory:
                lanes = sum(1 for line in inventory if line.split()[2:3] == ["ptm_lane"])
        except OSError as error:
            fail(f"no inventory of the top ({error})")
        if lanes != 1:
            fail(f"the top holds {lanes} lanes, the check covers exactly one")
    # Both windows count the clock tree, which must toggle at full load
    rows = []
    for level in arguments.levels:
        idle = standard_cell_power(f"{arguments.dir}/{level}/idle.json")
        load = standard_cell_power(f"{arguments.dir}/{level}/sustained.json")
        if load <= 0:
            fail(f"{level} shows no full-load power")
        idle_cells, _, idle_clock = clock_tree_power(f"{arguments.dir}/{level}/idle.clock_tree.txt")
        load_cells, load_switching, load_clock = clock_tree_power(f"{arguments.dir}/{level}/sustained.clock_tree.txt")
        if idle_cells != load_cells or load_cells == 0:
            fail(f"{level} counts {idle_cells} clock tree cells idle and {load_cells} at full load")
        if load_switching <= 0:
            fail(f"the clock tree of {level} does not switch at full load")
        rows.append((level, idle, load, idle_clock, load_clock))
    sums = [sum(row[column] for row in rows) for column in range(1, 5)]
    ratio = sums[0] / sums[1]

    total = "block" if sorted(arguments.levels) == ["ptm", "ptm_lane"] else "sum"
    print(f"{'level':10s} {'idle mW':>10s} {'load mW':>10s} {'ratio':>8s} {'idle clock mW':>14s} {'load clock mW':>14s}")
    for level, idle, load, idle_clock, load_clock in rows + [(total, *sums)]:
        print(f"{level:10s} {1e3 * idle:10.3f} {1e3 * load:10.3f} {100 * idle / load:7.2f}% "
              f"{1e3 * idle_clock:14.3f} {1e3 * load_clock:14.3f}")
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"POWER RATIO {verdict}: idle {100 * ratio:.2f}% of full load, limit {100 * LIMIT:.0f}%")
    if ratio > LIMIT:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Bench windows, activity mapping and the idle-to-load judgement")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("window")
    step.add_argument("log")
    step.add_argument("test")
    step.set_defaults(run=window)

    step = commands.add_parser("activity")
    step.add_argument("--saif-end", required=True)
    step.add_argument("--saif-start", required=True)
    step.add_argument("--scope", required=True)
    step.add_argument("--inventory", required=True)
    step.add_argument("--tcl", required=True)
    step.add_argument("--min-coverage", type=float, default=0.95)
    step.set_defaults(run=activity)

    step = commands.add_parser("judge")
    step.add_argument("--dir", required=True)
    step.add_argument("--levels", nargs="+", required=True)
    step.set_defaults(run=judge)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
