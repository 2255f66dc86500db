#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["+test=workload,straddle_hits", "+test=streaming", "+test=lights", "+test=header_wait +seed=8"]
RUN_SECONDS = 300
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
SATURATION_WAIT = 255

FIGURE = r"^FIGURE {} (\d+(?:\.\d+)?)$"
STATUS = r"^status: bisection (\d+), added (\d+), slot wait (\d+), hits (\d+)$"
LONE = r"^lone rays of small: (\d+) hits, added cycles at most (\d+), slot waits (\d+) to (\d+)$"
REFINE = r"^header_refine: bisection (\d+), added (\d+), slot wait (\d+) over (\d+) hits$"
STRADDLE = r"^straddle_hits: \d+ rays in \d+ groups of 2 to 8, added cycles at most (\d+)$"

# figure, run, case, pattern, groups, bound
ROWS = [
    ("bisection iteration, cycles", "test=workload,straddle_hits", "workload", FIGURE.format("bisection_cycles"), [1], ("max", 7)),
    ("bisection iteration, cycles", "test=streaming", "streaming", STATUS, [1], ("max", 7)),
    ("bisection iteration, cycles", "test=header_wait,seed=8", "header_refine", REFINE, [1], ("max", 7)),
    ("cycles added per hit", "test=workload,straddle_hits", "workload", FIGURE.format("hit_extra_cycles"), [1], ("max", 60)),
    ("cycles added per hit", "test=workload,straddle_hits", "straddle_hits", STRADDLE, [1], ("max", 60)),
    ("cycles added per hit", "test=streaming", "streaming", STATUS, [2], ("max", 60)),
    ("cycles added per hit", "test=lights", "small, lone rays", LONE, [2], ("max", 60)),
    ("cycles added per hit", "test=header_wait,seed=8", "header_refine", REFINE, [2], ("max", 60)),
    ("refinement slot wait, cycles", "test=workload,straddle_hits", "workload", FIGURE.format("refine_wait_cycles"), [1],
     ("below", SATURATION_WAIT)),
    ("refinement slot wait, cycles", "test=lights", "small, lone rays", LONE, [3, 4], ("below", SATURATION_WAIT)),
    ("refinement slot wait, cycles", "test=header_wait,seed=8", "header_refine", REFINE, [3],
     ("below", SATURATION_WAIT)),
    ("samples per cycle, bricks resident", "test=workload,straddle_hits", "workload", FIGURE.format("samples_per_cycle"), [1],
     ("min", 3.5)),
    ("samples per cycle, streaming", "test=streaming", "streaming", FIGURE.format("streaming_samples_per_cycle"), [1],
     ("above", 0.0)),
]

BOUND_TEXT = {
    "max": "at most {:g}",
    "min": "at least {:g}",
    "below": "below {:g} (saturation)",
    "above": "reported (above {:g})",
}

BAD_LINE = re.compile(r"^BENCH FAIL|^ERROR |%Error|%Fatal|Assertion failed|\$error")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def bench_runs(design):
    listed = design["bench"]["plusargs"]
    missing = [plusargs for plusargs in RUNS if plusargs not in listed]
    if missing:
        raise SystemExit(f"cycles: {', '.join(missing)} not among the bench runs of design.json")
    return RUNS


def build_bench(design, out):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise SystemExit("cycles: PDK_ROOT is not set")
    models = [Path(kit) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name for name in SRAM_MODELS]
    for model in models:
        if not model.is_file():
            raise SystemExit(f"cycles: {model} is missing")
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(out / "obj"), "--top-module", bench["top"], "-o", "bench"]
    # the clock gate cell is the project's own latch model, as in the scan shift simulation
    command += [str(model) for model in models] + ["tb/scan_clock_gate.v"] + design["files"] + bench["files"]
    with open(out / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not (out / "obj" / "bench").is_file():
        raise SystemExit(f"cycles: the bench did not build, see {out / 'build.log'}")


def simulate(design, out, runs):
    period = design["clocks"][0]["period_ns"]
    status = {}
    for plusargs in runs:
        name = run_name(plusargs)
        command = [str(out / "obj" / "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period:g}"]
        with open(out / f"run.{name}.log", "w") as log:
            try:
                result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
                status[name] = result.returncode
            except subprocess.TimeoutExpired:
                status[name] = f"timed out after {RUN_SECONDS} s"
    return status


def read_run(folder, name, exit_status, start):
    # returns (lines, None) or (None, reason)
    path = folder / f"run.{name}{'.' + start if start else ''}.log"
    if not path.is_file():
        return None, f"{path} is missing"
    lines = path.read_text(errors="replace").splitlines()
    if exit_status not in (None, 0):
        return None, f"exit status {exit_status}"
    bad = [line for line in lines if BAD_LINE.search(line)]
    if bad:
        return None, bad[0].strip()
    if "BENCH PASS" not in (line.strip() for line in lines):
        return None, "no BENCH PASS"
    return lines, None


def judge(value, bound):
    kind, limit = bound
    return {"max": value <= limit, "min": value >= limit, "below": value < limit, "above": value > limit}[kind]


def main():
    parser = argparse.ArgumentParser(description="Cycle figures of the bench against the specification.")
    parser.add_argument("out", type=Path, nargs="?", default=Path("build/cycles"), help="folder for the bench and its logs")
    parser.add_argument("--logs", type=Path, help="judge the run logs in this folder and simulate nothing")
    parser.add_argument("--start", help="with --logs, the start of a gate-level run (seed1, seed2, seed3, ones)")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    runs = bench_runs(design)

    if args.logs:
        folder = args.logs
        status = {}
        start = f", start {args.start}" if args.start else ""
        print(f"cycles: logs in {folder}{start}, not simulated by this command")
    else:
        folder = args.out
        folder.mkdir(parents=True, exist_ok=True)
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip() or "unknown"
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests", "design.json"],
                                 cwd=ROOT, capture_output=True, text=True).stdout.strip()
        print(f"cycles: RTL of commit {commit}{' with local changes' if changed else ''}, simulated by Verilator "
              f"as the sign-off bench check does; no netlist is simulated")
        print(f"cycles: the partition's bench runs the same RTL around {design['bench']['top']}.dut.engine_0, "
              f"so these figures stand for both levels")
        build_bench(design, folder)
        status = simulate(design, folder, runs)

    results = []
    logs = {}
    print()
    print(f"{'run':26s} result")
    for plusargs in runs:
        name = run_name(plusargs)
        lines, reason = read_run(folder, name, status.get(name), args.logs and args.start)
        logs[name] = lines
        results.append(lines is not None)
        print(f"{name:26s} {'BENCH PASS' if lines is not None else 'FAIL: ' + reason}")

    print()
    print(f"{'figure':36s} {'run':26s} {'case':18s} {'measured':>9s}  {'specification':24s} result")
    for figure, name, case, pattern, groups, bound in ROWS:
        lines = logs.get(name)
        measured, passed = "-", False
        if lines is None:
            note = "fail: run failed"
        else:
            found = [match for match in (re.match(pattern, line.strip()) for line in lines) if match]
            if len(found) != 1:
                note = f"fail: {len(found)} lines match, one expected"
            else:
                measured = " to ".join(found[0].group(group) for group in groups)
                passed = all(judge(float(found[0].group(group)), bound) for group in groups)
                note = "pass" if passed else "fail"
        results.append(passed)
        print(f"{figure:36s} {name:26s} {case:18s} {measured:>9s}  {BOUND_TEXT[bound[0]].format(bound[1]):24s} {note}")

    failed = results.count(False)
    print()
    print(f"cycles: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
