#!/usr/bin/env python3
"""Scan shift simulation of the placed netlists"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "icg_model.sv")
SRAM_MODELS = os.path.join(ROOT, "tb", "sram_models.sv")

# The top holds chains 0 to 3 and every lane two more, in the order of the lanes
TOP_CHAINS = 4
LANE_CHAINS = 2
LANE_MODULE = "ptm_lane"

STARTED = time.time()


def say(text):
    print(f"[{time.time() - STARTED:7.1f} s] {text}", flush=True)


class CheckError(Exception):
    pass


# Netlist reading
# Covers the subset that write_verilog produces: port and wire declarations, cell instances
# with named connections, concatenations, constants and plain assigns.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "module", "endmodule", "assign"}


def bus_bits(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        return bus_bits(name, self.ranges.get(name))

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


def constant_bits(token):
    width, value = token.split("'")
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["'x"] * int(width)
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
    return [f"'{(number >> index) & 1}" for index in reversed(range(int(width)))]


class Parser:
    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected!r} near token {self.position}, found {token!r}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return bus_bits(token, (first, last))
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def item(self, module):
        token = self.take()
        if token in ("input", "output", "inout", "wire"):
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.take()
                if span:
                    module.ranges[name] = span
                if token != "wire":
                    module.direction[name] = token
                if self.take() == ";":
                    return
        if token == "assign":
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            if len(target) != len(source):
                raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns += list(zip(target, source))
            return
        cell = token
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take().lstrip("\\")
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} does not exist")
    with open(path) as handle:
        parser = Parser(handle.read(), path)
    try:
        return parser.modules()
    except (ValueError, IndexError) as error:
        raise CheckError(f"{path}: unreadable near token {parser.position} ({error})")


def model_ports(text):
    """Port directions and ranges of every module in a model source"""
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        tokens = [token for token in TOKEN.findall(match.group(2)) if not token.startswith(("//", "/*"))]
        pins = {}
        index = 0
        while index < len(tokens):
            direction = tokens[index]
            index += 1
            if direction not in ("input", "output", "inout"):
                continue
            while tokens[index] in ("logic", "wire", "reg"):
                index += 1
            span = None
            if tokens[index] == "[":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while True:
                pins[tokens[index]] = (direction, span)
                index += 1
                if tokens[index] != "," or tokens[index + 1] in KEYWORDS:
                    break
                index += 1
        ports[match.group(1)] = pins
    return ports


# Netlist writing
def write_netlist(odb, netlist, threads, log):
    if not os.path.isfile(odb):
        raise CheckError(f"database {odb} does not exist")
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run_logged(["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", script], log, 600,
               f"writing {os.path.basename(netlist)}")
    if not os.path.isfile(netlist):
        raise CheckError(f"openroad wrote no {netlist}, see {log}")


def take_netlist(level, netlist, odb, out, threads):
    if netlist:
        return os.path.abspath(netlist)
    if not odb:
        raise CheckError(f"give a netlist or a database for {level}")
    path = os.path.join(out, f"{level}.v")
    write_netlist(os.path.abspath(odb), path, threads, os.path.join(out, f"{level}_netlist.log"))
    return path


# Cell models
# The kit's RVT models serve every threshold; its sequential models use UDP tables that
# Verilator does not read, so flip-flops, scan flops and clock gates get behavioural
# models here (plain flip-flops only in synthesized netlists, which the clock-gate
# check in scripts/gate_check.py simulates).
PLAIN_FLOP = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule
"""

SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_modules():
    modules = {}
    for file_name in KIT_FILES:
        path = os.path.join(KIT_MODELS, file_name)
        if not os.path.isfile(path):
            raise CheckError(f"cell models {path} do not exist")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", text, re.S):
            modules[match.group(1)] = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(2), flags=re.S)
    return modules


def write_models(cells, path):
    kit = kit_modules()
    sources = ["// Generated by scripts/scan_shift.py from the ASAP7 RVT models, one copy a threshold\n"]
    missing = []
    for cell in sorted(cells):
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        base = match.group(1) if match else None
        if base in kit:
            sources.append(f"module {cell}{kit[base]}endmodule\n")
        elif base and re.match(r"^SDFHx\d$", base):
            sources.append(SCAN_FLOP.format(name=cell))
        elif base and re.match(r"^DFFHQNx\d$", base):
            sources.append(PLAIN_FLOP.format(name=cell))
        elif base and base.startswith("ICG"):
            sources.append(CLOCK_GATE.format(name=cell))
        elif base and PHYSICAL.match(base):
            sources.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(sources))
    with open(path) as handle:
        return model_ports(handle.read())


# Chain trace
# Each chain is followed back from its scan_out bit through buffers, inverters and the SI pins
# of the scan flops, into a lane instance and out again, until it reaches a scan_in bit.
class Design:
    def __init__(self, modules, top, cell_ports):
        self.modules = modules
        self.top = top
        self.cell_ports = cell_ports
        self.drivers = {}
        self.index = {}
        for name, module in modules.items():
            self.drivers[name] = self.driver_map(module)
            self.index[name] = {instance[1]: instance for instance in module.instances}

    def pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: (module.direction[port], module.ranges.get(port)) for port in module.ports}
        if cell not in self.cell_ports:
            raise CheckError(f"no port list for cell {cell}")
        return self.cell_ports[cell]

    def connections(self, cell, name, connections):
        """Map every connected pin bit of one instance to its net bit"""
        pins = self.pins(cell)
        mapped = {}
        for pin, nets in connections.items():
            if not nets:
                continue
            if pin in pins:
                direction, span = pins[pin]
                bits = bus_bits(pin, span)
            else:
                bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if not bus or bus.group(1) not in pins:
                    raise CheckError(f"{name} ({cell}) has no pin {pin}")
                direction = pins[bus.group(1)][0]
                bits = [pin]
            if len(bits) != len(nets):
                raise CheckError(f"{name} ({cell}) pin {pin} has {len(bits)} bits and {len(nets)} nets")
            for bit, net in zip(bits, nets):
                mapped[bit] = (direction, net)
        return mapped

    def driver_map(self, module):
        drivers = {bit: ("port", bit) for bit in module.port_bits("input")}
        for cell, name, connections in module.instances:
            for bit, (direction, net) in self.connections(cell, name, connections).items():
                if direction == "output":
                    if net in drivers:
                        raise CheckError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("pin", cell, name, bit)
        for target, source in module.assigns:
            drivers[target] = ("alias", source)
        return drivers

    def instance(self, module, name):
        cell, _, connections = self.index[module][name]
        return cell, self.connections(cell, name, connections)

    def trace(self, module, net, prefix, result):
        """Follow one net back to an input port of module; return that port bit, or a held value"""
        drivers = self.drivers[module]
        while True:
            if net in ("'0", "'1"):
                return ("held", int(net[1]))
            if net.startswith("'"):
                raise CheckError(f"chain {result['index']}: {prefix} ends on an unknown constant")
            if net not in drivers:
                raise CheckError(f"chain {result['index']}: net {prefix}{net} has no driver")
            driver = drivers[net]
            if driver[0] == "port":
                return ("port", driver[1])
            if driver[0] == "alias":
                net = driver[1]
                continue
            _, cell, name, pin = driver
            pins = self.instance(module, name)[1]
            if cell in self.modules:
                end = self.trace(cell, pin, f"{prefix}{name}/", result)
                if end[0] == "held":
                    return end
                result["through"].append(f"{prefix}{name}")
                net = pins[end[1]][1]
            elif cell.startswith("SDFH") and pin == "QN":
                flop = f"{prefix}{name}"
                if flop in result["seen"]:
                    raise CheckError(f"chain {result['index']}: loop at {flop}")
                result["seen"].add(flop)
                result["flops"].append(flop)
                result["parity"] ^= 1
                net = pins["SI"][1]
            elif re.match(r"^(BUF|HB)", cell):
                result["buffers"] += 1
                net = pins["A"][1]
            elif cell.startswith("INV"):
                result["inverters"] += 1
                result["parity"] ^= 1
                net = pins["A"][1]
            elif cell.startswith("TIELO"):
                return ("held", 0)
            elif cell.startswith("TIEHI"):
                return ("held", 1)
            else:
                raise CheckError(f"chain {result['index']}: passes through {prefix}{name} ({cell}) pin {pin}")

    def scan_flops(self, module, prefix=""):
        flops = []
        for cell, name, _ in self.modules[module].instances:
            if cell in self.modules:
                flops += self.scan_flops(cell, f"{prefix}{name}/")
            elif cell.startswith("SDFH"):
                flops.append(f"{prefix}{name}")
        return flops


def trace_chains(design, level):
    top = design.modules[design.top]
    outputs = [bit for bit in top.port_bits("output") if bit.startswith("scan_out[")]
    if not outputs:
        raise CheckError(f"{design.top} has no scan_out port")
    count = len(outputs)
    held_low = set()
    if level == "ptm":
        lanes = sum(1 for cell, _, _ in top.instances if cell == LANE_MODULE)
        held_low = set(range(TOP_CHAINS + LANE_CHAINS * lanes, count))
    chains = []
    problems = []
    for index in range(count):
        result = {"index": index, "flops": [], "seen": set(), "parity": 0, "buffers": 0, "inverters": 0,
                  "through": [], "held": None}
        try:
            end = design.trace(design.top, f"scan_out[{index}]", "", result)
        except CheckError as error:
            problems.append(str(error))
            chains.append(None)
            continue
        result["flops"].reverse()
        if end[0] == "held":
            result["held"] = end[1] ^ result["parity"]
            if index not in held_low or result["held"] != 0 or result["flops"]:
                problems.append(f"chain {index}: scan_out[{index}] is held at {result['held']} "
                                f"behind {len(result['flops'])} flops")
        elif index in held_low:
            problems.append(f"chain {index}: expected held low, traced to {end[1]}")
        elif end[1] != f"scan_in[{index}]":
            problems.append(f"chain {index}: scan_out[{index}] is fed from {end[1]}")
        elif not result["flops"]:
            problems.append(f"chain {index}: no scan flops between scan_in[{index}] and scan_out[{index}]")
        chains.append(result)

    # Check that every scan flop is on exactly one chain
    placed = {}
    for chain in chains:
        for flop in chain["flops"] if chain else []:
            if flop in placed:
                problems.append(f"{flop} is on chains {placed[flop]} and {chain['index']}")
            placed[flop] = chain["index"]
    every = design.scan_flops(design.top)
    loose = [flop for flop in every if flop not in placed]
    if loose:
        problems.append(f"{len(loose)} of {len(every)} scan flops are not on any chain, for example {loose[0]}")
    return chains, problems, len(every)


def report_chains(chains):
    for chain in chains:
        if chain is None:
            continue
        index = chain["index"]
        if chain["held"] is not None:
            say(f"chain {index}: scan_out[{index}] held at {chain['held']}")
            continue
        through = f", through {', '.join(sorted(set(chain['through'])))}" if chain["through"] else ""
        sense = "inverting" if chain["parity"] else "non-inverting"
        say(f"chain {index}: {len(chain['flops'])} flops, {chain['buffers']} buffers, "
            f"{chain['inverters']} inverters, {sense}{through}")


# Bad input
def swap_links(netlist, copy, chain):
    """Write a copy of netlist in which two flops of chain exchange their SI nets"""
    flops = chain["flops"]
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    with open(netlist) as handle:
        text = handle.read()
    spans = {}
    for flop in (first, second):
        start = re.search(r"(?m)^\s*SDFH\w+\s+" + re.escape(flop) + r"\s*\(", text)
        if not start:
            raise CheckError(f"{flop} not found in {netlist}")
        end = text.index(";", start.end())
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
        if not pin:
            raise CheckError(f"{flop} has no SI connection in {netlist}")
        spans[flop] = pin
    order = sorted(spans.values(), key=lambda match: match.start())
    nets = [match.group(1) for match in order]
    text = (text[:order[0].start(1)] + nets[1] + text[order[0].end(1):order[1].start(1)] + nets[0]
            + text[order[1].end(1):])
    with open(copy, "w") as handle:
        handle.write(text)
    say(f"swapped the SI nets of {first} and {second} (chain {chain['index']}, "
        f"flops {len(flops) // 3} and {2 * len(flops) // 3} of {len(flops)}) in {copy}")


# Bench
def write_setup(out, design, chains, checked):
    lengths = [len(chain["flops"]) for chain in chains]
    inverts = [chain["parity"] for chain in chains]
    held = [1 if chain["held"] is not None else 0 for chain in chains]
    with open(os.path.join(out, "scan_shift_chains.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the traced chains\n"
                     f"localparam int CHAINS = {len(chains)};\n"
                     f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
                     f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n"
                     f"localparam bit HELD [CHAINS] = '{{{', '.join(map(str, held))}}};\n"
                     f"localparam int CYCLES = {max(lengths) + checked};\n")

    # Tie every functional input inactive; shift mode needs only the clocks and the scan pins
    fixed = {"clk_core": "clock", "clk_axil": "clock", "scan_en": "1'b1", "test_mode": "1'b1",
             "rst_n": "1'b1", "rst_core_n": "1'b1", "rst_axil_n": "1'b1",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    top = design.modules[design.top]
    connections = []
    for port in top.ports:
        if port in fixed:
            connections.append(f"    .{port}({fixed[port]})")
        elif top.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(os.path.join(out, "scan_shift_dut.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the level's port list\n"
                     f"{design.top} dut (\n" + ",\n".join(connections) + "\n);\n")


def run_logged(command, log, timeout, what, cwd=None, echo=False):
    """Run one tool in its own process group, so that a time-out ends its children too"""
    say(f"{what}: {' '.join(command[:3])} ... (log {log})")
    lines = []
    expired = threading.Event()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=cwd, start_new_session=True)

        def expire():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if echo:
                    print(f"  {line.rstrip()}", flush=True)
            process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise CheckError(f"{what} timed out after {timeout} s, see {log}")
    if process.returncode != 0:
        if not echo:
            print("\n".join(lines[-15:]))
        raise CheckError(f"{what} failed with exit code {process.returncode}, see {log}")
    return lines


def simulate(args, design, chains, netlists, models, out):
    write_setup(out, design, chains, args.checked)
    objects = os.path.join(out, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    sources = [models, CLOCK_GATE_MODEL]
    if any(cell.startswith("fakeram") for module in design.modules.values() for cell, _, _ in module.instances):
        sources.append(SRAM_MODELS)
    sources += netlists + [BENCH]
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"{source} does not exist")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", "-Mdir", objects,
               f"+incdir+{out}"] + sources
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    started = time.time()
    run_logged(command, os.path.join(out, "compile.log"), args.compile_timeout, "compiling")
    say(f"compiled in {time.time() - started:.0f} s")

    # Simulate and echo the bench's own progress
    started = time.time()
    lines = run_logged([os.path.join(objects, "Vscan_shift_tb")], os.path.join(out, "shift.log"),
                       args.run_timeout, "simulating", cwd=out, echo=True)
    say(f"simulated in {time.time() - started:.0f} s")
    return parse_shift_log(lines, chains)


def parse_shift_log(lines, chains):
    """Count passing chains from the bench's result lines; any gap fails"""
    results = {}
    verdict = None
    for line in lines:
        match = re.match(r"^chain (\d+): length (\d+), ([\w-]+), (\d+) bits checked, (\d+) mismatches$", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        elif line in ("SHIFT PASS", "SHIFT FAIL"):
            verdict = line
    if verdict is None:
        raise CheckError("the bench printed no verdict")
    passed = failed = 0
    for chain in chains:
        index = chain["index"]
        if index not in results:
            raise CheckError(f"the bench printed no result for chain {index}")
        length, _, bits, mismatches = results[index]
        if int(length) != len(chain["flops"]) or int(bits) == 0 or int(mismatches):
            failed += 1
        else:
            passed += 1
    if (verdict == "SHIFT PASS") != (failed == 0):
        raise CheckError(f"the bench says {verdict} with {failed} failing chains")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Flush patterns through every scan chain of a placed netlist")
    parser.add_argument("--level", choices=["ptm_lane", "ptm"], required=True)
    parser.add_argument("--odb", help="placed database of the level, written to a netlist first")
    parser.add_argument("--netlist", help="netlist of the level, instead of --odb")
    parser.add_argument("--lane-odb", help="placed lane database linked into the top")
    parser.add_argument("--lane-netlist", help="lane netlist linked into the top, instead of --lane-odb")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--swap-links", action="store_true",
                        help="simulate a copy with two links of the first chain swapped, against the chains as stitched")
    parser.add_argument("--checked", type=int, default=512, help="bits checked on each chain once it is full")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--compile-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=900)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        # Write or take the netlists, the lane's ahead of the top's
        netlists = [take_netlist(args.level, args.netlist, args.odb, out, args.threads)]
        if args.level == "ptm":
            netlists.insert(0, take_netlist(LANE_MODULE, args.lane_netlist, args.lane_odb, out, args.threads))

        # Read the netlists and build the cell models
        modules = {}
        for path in netlists:
            say(f"reading {path}")
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise CheckError(f"module {name} is defined twice")
                modules[name] = module
        if args.level not in modules:
            raise CheckError(f"no module {args.level} in the netlists")
        provided = {}
        for path in (CLOCK_GATE_MODEL, SRAM_MODELS):
            with open(path) as handle:
                provided.update(model_ports(handle.read()))
        cells = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules) - set(provided)
        models = os.path.join(out, "asap7_models.v")
        cell_ports = write_models(cells, models)
        cell_ports.update(provided)
        say(f"{sum(len(module.instances) for module in modules.values())} instances of "
            f"{len(cells)} cell models in {models}")

        # Trace the chains
        design = Design(modules, args.level, cell_ports)
        chains, problems, flop_count = trace_chains(design, args.level)
        say(f"traced {sum(1 for chain in chains if chain)} chains over {flop_count} scan flops")
        report_chains(chains)
        for problem in problems:
            say(f"TRACE ERROR {problem}")

        # Swap two links in a copy for the bad-input run
        if args.swap_links:
            if args.level != "ptm_lane" or problems:
                raise CheckError("links are swapped only in a lane netlist that traces cleanly")
            copy = os.path.join(out, "ptm_lane_swapped.v")
            swap_links(netlists[0], copy, chains[0])
            netlists = [copy]
            design = Design(read_netlist(copy), args.level, cell_ports)
            _, copy_problems, _ = trace_chains(design, args.level)
            for problem in copy_problems:
                say(f"TRACE ERROR in the copy: {problem}")
            say("the copy is simulated against the chains as stitched")
            problems = copy_problems
        elif problems:
            raise CheckError(f"{len(problems)} trace errors, nothing simulated")

        passed, failed = simulate(args, design, chains, netlists, models, out)
        failed += len(problems)
        print(f"scan shift {args.level}: {passed} passed, {failed} failed", flush=True)
        return 1 if failed else 0
    except CheckError as error:
        say(f"SCAN SHIFT ERROR {error}")
        print(f"scan shift {args.level}: 0 passed, 1 failed", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
