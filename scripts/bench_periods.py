#!/usr/bin/env python3
# Testbench runs across core periods and ring clock offsets

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_build import ROOT, SourceError, find_sources, step

TESTS = ("capture_phase",)
BUILD_TIMEOUT_S = 1200
RUN_TIMEOUT_S = 600


def main():
    parser = argparse.ArgumentParser(description="Build the testbench once and run tests at many clk periods")
    parser.add_argument("--tests", nargs="+", default=list(TESTS), help="testbench runs at each point")
    parser.add_argument("--periods", default="",
                        help="clk periods in ps: values and FIRST:LAST:STEP ranges, separated by commas "
                             "(default: the period of design.json)")
    parser.add_argument("--offsets", default="2", help="ring_clk start offsets in ns, separated by commas")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "periods", help="work folder")
    parser.add_argument("--jobs", type=int, default=8, help="build jobs and runs side by side")
    parser.add_argument("--table", type=Path, help="write the table of results to this file as well")
    parser.add_argument("--bad-input", action="store_true",
                        help="give every run an empty cases folder; every run must then fail")
    args = parser.parse_args()
    args.out = args.out.resolve()

    # Find the simulator and the sources
    try:
        verilator, design, sources, cells = find_sources()
    except SourceError as error:
        print(f"BENCH PERIODS FAIL: {error}")
        return 1
    try:
        periods = parse_values(args.periods) if args.periods else [design["clocks"][0]["period_ns"] * 1000.0]
        offsets = parse_values(args.offsets)
    except ValueError as error:
        print(f"BENCH PERIODS FAIL: {error}")
        return 1
    timescale = design["bench"].get("timescale", "1ns/1ps")
    args.out.mkdir(parents=True, exist_ok=True)
    cases = ROOT / "tests" / "cases"
    if args.bad_input:
        cases = args.out / "no_cases"
        cases.mkdir(exist_ok=True)

    # Build once
    started = time.monotonic()
    binary = args.out / "obj" / "bench"
    if binary.exists():
        binary.unlink()
    print(f"building the testbench with {args.jobs} jobs into {args.out / 'obj'}", flush=True)
    command = [verilator, "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.jobs), "--output-split", "5000",
               "--top-module", design["bench"]["top"], "--Mdir", str(args.out / "obj"), "-o", "bench",
               *map(str, sources), *[item for path in cells for item in ("-v", str(path))]]
    if not step(command, args.out / "build.log", BUILD_TIMEOUT_S) or not binary.exists():
        print(f"BENCH PERIODS FAIL: the build failed, see {args.out / 'build.log'}")
        return 1

    # Run every test at every period and offset, one thread each
    points = [(test, period, offset) for period in periods for offset in offsets for test in args.tests]
    print(f"running {len(points)} runs: {len(args.tests)} tests, {len(periods)} periods, {len(offsets)} offsets",
          flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_point, binary, cases, args.seed, args.out, *point) for point in points]
        results = [run.result() for run in runs]
    seconds = time.monotonic() - started

    # Report each run and the verdict
    lines = [f"{'period_ps':>9}  {'offset_ns':>9}  {'test':<18} {'result':<6} {'cycles':>8}  reason"]
    for test, period, offset, passed, cycles, reason in results:
        lines.append(f"{period:>9g}  {offset:>9g}  {test:<18} {'pass' if passed else 'FAIL':<6} {cycles:>8}  {reason}")
    print("\n" + "\n".join(lines))
    if args.table:
        args.table.write_text("\n".join(lines) + "\n")
    failed = [result for result in results if not result[3]]
    if args.bad_input:
        if len(failed) != len(results):
            print(f"BENCH PERIODS FAIL: {len(results) - len(failed)} runs passed without their cases")
            return 1
        print(f"BENCH PERIODS PASS: every one of {len(results)} runs failed without its cases, as it must")
        return 0
    if failed:
        print(f"BENCH PERIODS FAIL: {len(failed)} of {len(results)} runs failed ({seconds:.0f} s)")
        return 1
    print(f"BENCH PERIODS PASS: {len(results)} runs at {len(periods)} periods from {min(periods):g} to "
          f"{max(periods):g} ps and {len(offsets)} ring offsets ({seconds:.0f} s)")
    return 0


def parse_values(text):
    """Values and FIRST:LAST:STEP ranges, in order and without repeats."""
    values = []
    for item in text.split(","):
        item = item.strip()
        if not item:
            continue
        parts = item.split(":")
        if len(parts) == 1:
            values.append(float(parts[0]))
        elif len(parts) == 3:
            first, last, stride = map(float, parts)
            if stride <= 0 or last < first:
                raise ValueError(f"range {item} is empty")
            count = int(round((last - first) / stride))
            values += [round(first + index * stride, 6) for index in range(count + 1)]
        else:
            raise ValueError(f"cannot read {item!r} as a value or a range")
    if not values:
        raise ValueError(f"no values in {text!r}")
    return list(dict.fromkeys(values))


def run_point(binary, cases, seed, out, test, period, offset):
    """One run; passes when it exits cleanly and ends in BENCH PASS."""
    log = out / f"{test}_p{period:g}_o{offset:g}.log"
    command = [str(binary), f"+verilator+seed+{seed}", f"+test={test}", f"+cases={cases}",
               f"+period_ns={period / 1000.0:.6f}", f"+ring_offset_ns={offset:g}"]
    finished = step(command, log, RUN_TIMEOUT_S)
    lines = log.read_text(errors="replace").splitlines()
    bench = [line.strip() for line in lines if line.startswith("BENCH")]
    errors = [line.strip() for line in lines if line.startswith("ERROR") or "%Error" in line]
    cycles = "-"
    for line in lines:
        match = re.search(r"^\[(\d+)\] \d+ outputs compared", line)
        if match:
            cycles = match.group(1)
    reasons = []
    if not finished:
        reasons.append("the simulation failed or timed out")
    if errors:
        reasons.append(f"{len(errors)} error lines, first: {errors[0]}")
    if not bench or bench[-1] != "BENCH PASS":
        reasons.append("no BENCH PASS at the end")
    return test, period, offset, not reasons, cycles, "; ".join(reasons)


if __name__ == "__main__":
    sys.exit(main())
