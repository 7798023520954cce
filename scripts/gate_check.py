#!/usr/bin/env python3
"""Clock-gate check: the top-level testbench run under tb/ptm_gate_tb.sv, which watches
the four gated clocks at their clock-gate cells' output pins (specification, section
Clocking, gate windows).

  --rtl                 the RTL of design.json, every run of the bench
  --mutant NAME         a copy of the RTL with one hand-made change (MUTANTS below); the
                        bench must still pass and the gate check must fail in some run
  --netlist TOP --lane-netlist LANE
                        a netlist of the top with a netlist of the lane, cells modelled as
                        in scripts/scan_shift.py, the runs given by --runs

A run passes when the bench prints BENCH PASS and the gate check GATE CHECK PASS. Any
other outcome, a build that fails or a run that times out, counts as a failure.
"""

import argparse
import json
import os
import re
import shutil
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift  # noqa: E402  (cell models, model paths, logging and tool runs in a process group)

BENCHES = [os.path.join(ROOT, "tb", "ptm_tb.sv"), os.path.join(ROOT, "tb", "ptm_gate_tb.sv")]
SMALL_RUNS = ["lone", "idle", "sustained"]

# Hand copies of the top mutants that sign-off's draw lists as survivors. Each entry is the
# file, the exact text that occurs once, the text that replaces it, what it does, and the
# unit whose clock must then show stray edges.
MUTANTS = {
    "4": ("rtl/ptm_fit.sv", "if (step == 8'(READ_LAST))", "if ({step[7:3], 1'b0, step[1:0]} == 8'(READ_LAST))",
          "bit 2 of the fit's step read as 0 where the read flag falls", "lane"),
    "24": ("rtl/ptm.sv",
           "    .enable      (fit_busy | lane0_mom_done | core_port_reset),\n    .test_enable (scan_en),",
           "    .enable      (fit_busy | lane0_mom_done | core_port_reset),\n    .test_enable (1'b1),",
           "the fit's clock gate held open by its test enable", "fit"),
    "101": ("rtl/ptm_deal.sv",
            "        drain <= 7'(DRAIN_CYCLES);\n      else if (drain != 7'd0)\n        drain <= drain - 7'd1;",
            "        drain <= 7'(DRAIN_CYCLES) | 7'h40;\n      else if (drain != 7'd0)\n        drain <= (drain - 7'd1) | 7'h40;",
            "bit 6 of the drain count's next value stuck at 1", "lane"),
    "104": ("rtl/ptm_tracker.sv",
            "assign busy = state != IDLE || finished || alarm_valid || record_valid ||",
            "assign busy = state != IDLE || finished || alarm_valid || !record_valid ||",
            "the tracker's busy flag taken from record_valid inverted", "tracker"),
}


CheckError = scan_shift.CheckError
say = scan_shift.say


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def build(sources, out, threads, defines=(), timeout=3600):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"{source} does not exist")
    objects = os.path.join(out, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "ptm_gate_tb", "-Mdir", objects]
    command += [f"+define+{name}" for name in defines] + sources
    log = os.path.join(out, "build.log")
    scan_shift.run_logged(command, log, timeout, "building the bench")
    if not os.path.isfile(os.path.join(objects, "Vptm_gate_tb")):
        raise CheckError(f"the bench did not build, see {log}")
    return os.path.join(objects, "Vptm_gate_tb")


def run(program, name, out, timeout):
    """(bench passed, gate check passed, the gate check's summary lines)"""
    log = os.path.join(out, f"{name}.log")
    # a run that exits non-zero or times out stops the check with an error
    lines = scan_shift.run_logged([program, f"+test={name}"], log, timeout, f"run {name}", cwd=ROOT)
    bench = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    gate = "GATE CHECK PASS" in lines and not any(line.startswith("GATE CHECK FAIL") for line in lines)
    summary = [line for line in lines if re.match(r"GATE CHECK (lane|unwrap|fit|tracker):", line)]
    if not any(line.startswith(("GATE CHECK PASS", "GATE CHECK FAIL")) for line in lines):
        say(f"  {name}: the gate check printed no result, see {log}")
    return bench, gate, summary


def rtl_sources(root):
    files = [os.path.join(root, path) for path in design()["files"]]
    return files + [os.path.join(ROOT, "tb", "sram_models.sv"), os.path.join(ROOT, "tb", "icg_model.sv")] + BENCHES


def check_runs(program, runs, out, timeout, stray_unit=None):
    """Failures: a run whose bench fails, and a run whose gate check fails; or, with stray_unit
    (a mutant), no run whose gate check fails with stray edges of that unit."""
    failed = 0
    gate_failures = 0
    caught = 0
    for name in runs:
        bench, gate, summary = run(program, name, out, timeout)
        say(f"  {name}: bench {'PASS' if bench else 'FAIL'}, gate check {'PASS' if gate else 'FAIL'}")
        for line in summary:
            say(f"    {line}")
            found = re.match(r"GATE CHECK (\w+): .*, (\d+) stray,", line)
            if stray_unit and not gate and found and found[1] == stray_unit and int(found[2]) > 0:
                caught += 1
        if not bench:
            failed += 1
        if not gate:
            gate_failures += 1
    if stray_unit is None:
        return failed + gate_failures
    if caught == 0:
        say(f"  no run shows stray edges of the {stray_unit} clock")
    return failed + (0 if caught else 1)


def mutant_copy(name, out):
    if name not in MUTANTS:
        raise CheckError(f"no mutant {name}; known: {', '.join(MUTANTS)}")
    path, old, new, what, _ = MUTANTS[name]
    copy = os.path.join(out, "rtl_copy")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    for source in design()["files"]:
        target = os.path.join(copy, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, source), target)
    target = os.path.join(copy, path)
    with open(target) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise CheckError(f"mutant {name}: the text to change occurs {text.count(old)} times in {path}, not once")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    say(f"mutant {name} ({what}) in a copy of {path}")
    return copy


def netlist_cells(paths):
    cells = set()
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:\\\S+|\w+)\s*\(", re.M)
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} does not exist")
        with open(path) as handle:
            cells.update(instance.findall(handle.read()))
    return cells


def netlist_sources(top, lane, out):
    cells = netlist_cells([top, lane])
    provided = set()
    for path in (scan_shift.CLOCK_GATE_MODEL, scan_shift.SRAM_MODELS):
        with open(path) as handle:
            provided.update(scan_shift.model_ports(handle.read()))
    models = os.path.join(out, "asap7_models.v")
    scan_shift.write_models(cells - provided, models)
    say(f"{len(cells)} cell types, models in {models}")
    return [models, scan_shift.CLOCK_GATE_MODEL, scan_shift.SRAM_MODELS, lane, top] + BENCHES


def main():
    parser = argparse.ArgumentParser(description="Gated clocks against the specification's gate windows")
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--mutant")
    parser.add_argument("--netlist", help="the top's netlist")
    parser.add_argument("--lane-netlist", help="the lane's netlist, linked into the top's")
    parser.add_argument("--runs", default=None, help="comma-separated runs (default: all for RTL, lone,idle,sustained otherwise)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    every = [re.sub(r"^\+test=", "", plusarg) for plusarg in design()["bench"]["plusargs"]]
    try:
        if sum(map(bool, (args.rtl, args.mutant, args.netlist))) != 1:
            raise CheckError("give one of --rtl, --mutant or --netlist")
        if args.rtl:
            runs = args.runs.split(",") if args.runs else every
            program = build(rtl_sources(ROOT), out, args.threads)
            failed = check_runs(program, runs, out, args.run_timeout)
            what = "RTL"
        elif args.mutant:
            runs = args.runs.split(",") if args.runs else SMALL_RUNS
            program = build(rtl_sources(mutant_copy(args.mutant, out)), out, args.threads)
            failed = check_runs(program, runs, out, args.run_timeout, stray_unit=MUTANTS[args.mutant][4])
            what = f"mutant {args.mutant} (the bench must pass and the gate check find stray {MUTANTS[args.mutant][4]} edges)"
        else:
            if not args.lane_netlist:
                raise CheckError("--netlist needs --lane-netlist")
            runs = args.runs.split(",") if args.runs else SMALL_RUNS
            sources = netlist_sources(os.path.abspath(args.netlist), os.path.abspath(args.lane_netlist), out)
            program = build(sources, out, args.threads, defines=["GATE_NETLIST"])
            failed = check_runs(program, runs, out, args.run_timeout)
            what = f"netlist {args.netlist} with {args.lane_netlist}"
    except CheckError as error:
        say(f"GATE CHECK ERROR {error}")
        say("gate check: FAIL")
        return 1
    say(f"gate check {what}: {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
