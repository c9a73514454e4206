#!/usr/bin/env python3
# Testbench runs across the TAPS range

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_build import ROOT, SourceError, find_sources, step

SIZES = (3, 8)
TESTS = ("workload", "switch", "corner")
UPDATE_LIMIT = 15
TRAIN_LIMIT = 2048
FIGURES = ("latency_cycles", "update_cycles", "train_cycles")
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 120

# Compile without optimization. The build then takes about a third of the time, and the slower runs go side by side.
OPTIMIZE = "-O0"

# Faults planted in a copy of the RTL, as (file, [(pattern, replacement)]). A fault run is built without
# assertions, as the mutants are drawn, so that only the testbench's own checks can catch the fault.
FAULTS = {
    "reciprocal_valid": ("rtl/reciprocal.sv", [
        (r"valid_out   <= 1'b0;", "valid_out   <= 1'b1;"),
        (r"valid_out   <= stage_valid\[5\];", "valid_out   <= 1'b1;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Build the testbench at each TAPS of the range and run short tests")
    parser.add_argument("--sizes", type=int, nargs="+", default=list(SIZES), help="values of TAPS to run")
    parser.add_argument("--tests", nargs="+", default=list(TESTS), help="testbench runs at each size")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "range" / "bench", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    parser.add_argument("--bad-input", action="store_true",
                        help="give each size the cases of the other end of the range; the check must fail")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="plant a fault in a copy of the RTL; some run at each size must fail")
    args = parser.parse_args()
    args.out = args.out.resolve()

    # Find the simulator and the sources
    try:
        verilator, design, sources, cells = find_sources()
    except SourceError as error:
        print(f"BENCH RANGE FAIL: {error}")
        return 1
    period_ns = design["clocks"][0]["period_ns"]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    args.out.mkdir(parents=True, exist_ok=True)

    # Replace the faulty file by its patched copy
    if args.fault:
        sources = plant_fault(args.fault, sources, args.out / "fault")
        if sources is None:
            return 1

    started = time.monotonic()
    results = []
    for taps in args.sizes:
        work = args.out / f"taps{taps}"
        results += run_size(taps, work, args, verilator, sources, cells, period_ns, timescale)
    seconds = time.monotonic() - started

    # Report each run and the verdict
    print("")
    print(f"{'TAPS':>4}  {'run':<10} {'result':<6} {'update loop':>11} {'training':>9}  reason")
    for taps, test, passed, figures, reason in results:
        loop = str(figures.get("update_cycles", "-"))
        train = str(figures.get("train_cycles", "-"))
        print(f"{taps:>4}  {test:<10} {'pass' if passed else 'FAIL':<6} {loop:>11} {train:>9}  {reason}")
    failed = [result for result in results if not result[2]]
    if args.fault:
        return judge_fault(args, results, failed, seconds)
    if failed:
        print(f"BENCH RANGE FAIL: {len(failed)} of {len(results)} runs failed ({seconds:.0f} s)")
        return 1
    print(f"BENCH RANGE PASS: {len(results)} runs at TAPS = {', '.join(map(str, args.sizes))} ({seconds:.0f} s)")
    return 0


def plant_fault(name, sources, folder):
    target, edits = FAULTS[name]
    original = ROOT / target
    text = original.read_text()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            print(f"BENCH RANGE FAIL: fault {name} does not apply, {pattern!r} matches {count} times in {target}")
            return None
    folder.mkdir(parents=True, exist_ok=True)
    patched = folder / original.name
    patched.write_text(text)
    print(f"fault {name}: {target} replaced by {patched}", flush=True)
    return [patched if path == original else path for path in sources]


def judge_fault(args, results, failed, seconds):
    """A planted fault must fail at least one run at each size."""
    missed = [taps for taps in args.sizes if all(result[2] for result in results if result[0] == taps)]
    if missed:
        print(f"BENCH RANGE FAIL: the fault {args.fault} passed unnoticed at TAPS = {', '.join(map(str, missed))}")
        return 1
    print(f"BENCH RANGE PASS: the fault {args.fault} failed {len(failed)} of {len(results)} runs, as it must "
          f"({seconds:.0f} s)")
    return 0


def run_size(taps, work, args, verilator, sources, cells, period_ns, timescale):
    """Write the cases, build the testbench and run each test at one size."""
    work.mkdir(parents=True, exist_ok=True)
    cases_taps = taps
    if args.bad_input:
        cases_taps = SIZES[1] if taps != SIZES[1] else SIZES[0]

    # Write the cases from the model
    cases = work / "cases"
    print(f"TAPS = {taps}: cases at TAPS = {cases_taps} into {cases}", flush=True)
    command = [sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--taps", str(cases_taps), "--out", str(cases)]
    if not step(command, work / "cases.log", BUILD_TIMEOUT_S):
        return [(taps, test, False, {}, "case generation failed") for test in args.tests]

    # Build the testbench with the design at this size
    print(f"TAPS = {taps}: building with {args.jobs} jobs", flush=True)
    binary = work / "obj" / "bench"
    if binary.exists():
        binary.unlink()
    command = [verilator, "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.jobs), "--output-split", "5000",
               "-MAKEFLAGS", f"OPT_FAST={OPTIMIZE} OPT_SLOW={OPTIMIZE} OPT_GLOBAL={OPTIMIZE}",
               "--top-module", "coypu_rcb_tb", f"-DBENCH_TAPS={taps}", "--Mdir", str(work / "obj"), "-o", "bench",
               *map(str, sources), *[item for path in cells for item in ("-v", str(path))]]
    if args.fault:
        command.append("--no-assert")
    built = step(command, work / "build.log", BUILD_TIMEOUT_S)
    if not built or not binary.exists():
        return [(taps, test, False, {}, f"build failed, see {work / 'build.log'}") for test in args.tests]

    # Run the tests side by side, one thread each
    print(f"TAPS = {taps}: running {', '.join(args.tests)}", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {test: pool.submit(step, [str(binary), "+verilator+seed+1", f"+test={test}", f"+cases={cases}",
                                         f"+period_ns={period_ns}"], work / f"{test}.log", RUN_TIMEOUT_S)
                for test in args.tests}
    results = []
    for test, run in runs.items():
        passed, figures, reason = judge(test, work / f"{test}.log", run.result())
        print(f"TAPS = {taps}: test={test} {'pass' if passed else 'FAIL'} {reason}", flush=True)
        results.append((taps, test, passed, figures, reason))
    return results


def judge(test, log, finished):
    """A run passes when it exits cleanly and ends in BENCH PASS; the workload must also print its figures."""
    lines = log.read_text(errors="replace").splitlines()
    bench = [line for line in lines if line.startswith(("BENCH", "ERROR", "FIGURE"))]
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "Assertion failed" in line]
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\d+)", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    reasons = []
    if not finished:
        reasons.append("the simulation failed or timed out")
    if errors:
        reasons.append(f"{len(errors)} error lines, first: {errors[0].strip()}")
    if not bench or bench[-1] != "BENCH PASS":
        reasons.append("no BENCH PASS at the end")

    # Hold the workload's figures to the specification's limits
    if test == "workload":
        absent = [name for name in FIGURES if name not in figures]
        if absent:
            reasons.append(f"result lines missing: {', '.join(absent)}")
        if figures.get("update_cycles", 0) > UPDATE_LIMIT:
            reasons.append(f"update loop {figures['update_cycles']} cycles, limit {UPDATE_LIMIT}")
        if figures.get("train_cycles", 0) > TRAIN_LIMIT:
            reasons.append(f"training {figures['train_cycles']} cycles, limit {TRAIN_LIMIT}")
    return not reasons, figures, "; ".join(reasons)


if __name__ == "__main__":
    sys.exit(main())
