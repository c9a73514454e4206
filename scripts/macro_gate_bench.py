#!/usr/bin/env python3
# Macro clock gate bench of the SRAM wrappers

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "macro_gate_bench.sv"
WRAPPERS = ("sram_256x64", "sram_128x64", "sram_256x32")
MODELS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")
CASES = (
    "first_read_after_reset",
    "write_read_neighbours",
    "firmware_training_neighbours",
    "read_register_gate",
    "scan_shift_return",
    "core_reset_mid_traffic",
)
BUILD_TIMEOUT_S = 600
RUN_TIMEOUT_S = 120
MAX_JOBS = 2

# Faults planted in copies of the gated wrappers, as [(text, replacement)], each text found once in each wrapper
FAULTS = {
    "delayed_enable": [
        ("assign macro_enable = enable & ~scan_en;",
         "always_ff @(posedge clk) macro_enable <= enable & ~scan_en;"),
    ],
    "scan_open": [
        (".test_enable(1'b0),", ".test_enable(scan_en),"),
    ],
}

RESULT_LINE = re.compile(r"^RESULT (?P<name>\S+) (?P<fields>.*)$")
LOST_LINE = re.compile(r"^INFO (?P<name>\S+) after shift: reference lost (?P<lost>\d+) of (?P<words>\d+) words")


class BenchError(Exception):
    """A tool or source that the bench needs is missing or unusable."""


def main():
    parser = argparse.ArgumentParser(
        description="Run each gated SRAM wrapper beside its ungated reference of release 1.3 on the same requests, "
                    "and check read data, macro clock edges and stored words case by case")
    parser.add_argument("--gated-src", type=Path, default=ROOT / "build" / "sram_gating" / "src",
                        help="patched copy of the sources with the macro clock gates (make sram-gating-src)")
    parser.add_argument("--reference-rtl", type=Path, default=ROOT / "rtl",
                        help="RTL folder with the ungated wrappers")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "macro_gate", help="work folder")
    parser.add_argument("--cases", nargs="+", choices=CASES, default=list(CASES), help="cases to run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random requests")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS,
                        help=f"build jobs and runs side by side, at most {MAX_JOBS}")
    parser.add_argument("--bad-gate", nargs="?", const="delayed_enable", choices=sorted(FAULTS),
                        help="plant a fault in the gated wrappers; some case must then fail")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, MAX_JOBS))
    started = time.monotonic()

    # Find the simulator and the sources
    try:
        tools = find_simulator(args.simulator)
        gated, reference = find_sources(args.gated_src.resolve(), args.reference_rtl.resolve())
    except BenchError as error:
        return fail(str(error))
    label = args.simulator + (f"_bad_{args.bad_gate}" if args.bad_gate else "")
    work = args.out.resolve() / label
    work.mkdir(parents=True, exist_ok=True)
    print(f"gated wrappers from {args.gated_src}, reference wrappers from {args.reference_rtl}", flush=True)
    print(f"work folder {work}", flush=True)

    # Rename the reference modules, and plant the fault in copies of the gated wrappers
    try:
        reference = rename_reference(reference, work / "reference")
        if args.bad_gate:
            gated = plant_fault(args.bad_gate, gated, work / "gated")
    except BenchError as error:
        return fail(str(error))

    # Build the bench once
    print(f"building with {args.simulator}, {args.jobs} jobs", flush=True)
    try:
        run_command = build(args.simulator, tools, [BENCH] + gated + reference, work, args.jobs)
    except BenchError as error:
        return fail(str(error))
    print(f"built in {time.monotonic() - started:.0f} s", flush=True)

    # Run the cases
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {case: pool.submit(run_case, run_command, case, args.seed, work) for case in args.cases}
        results = []
        for case in args.cases:
            result = futures[case].result()
            print(f"{case}: {'PASS' if result['passed'] else 'FAIL'} {result['reason']}", flush=True)
            results.append(result)
    seconds = time.monotonic() - started

    # Report each case
    print("")
    print(f"{'case':<30} {'result':<6} {'macro edges':>11} {'reads checked':>13}  notes")
    for result in results:
        notes = result["reason"]
        if result["lost"]:
            lost = ", ".join(f"{name} {count}" for name, count in result["lost"].items())
            notes = (notes + "; " if notes else "") + f"reference lost words after shift: {lost}"
        print(f"{result['case']:<30} {'PASS' if result['passed'] else 'FAIL':<6} {result['edges']:>11} "
              f"{result['compares']:>13}  {notes}")
    failed = [result["case"] for result in results if not result["passed"]]

    # Judge the run
    if args.bad_gate:
        if not failed:
            return fail(f"the planted fault {args.bad_gate} passed every case unnoticed ({seconds:.0f} s)")
        print(f"MACRO GATE BENCH PASS: the planted fault {args.bad_gate} failed {len(failed)} of {len(results)} cases "
              f"({', '.join(failed)}), as it must ({seconds:.0f} s)")
        return 0
    if failed:
        return fail(f"{len(failed)} of {len(results)} cases failed: {', '.join(failed)} ({seconds:.0f} s)")
    print(f"MACRO GATE BENCH PASS: {len(results)} cases on the three wrappers with {args.simulator} "
          f"({seconds:.0f} s)")
    return 0


def fail(message):
    print(f"MACRO GATE BENCH FAIL: {message}", flush=True)
    return 1


def find_simulator(simulator):
    names = ("verilator",) if simulator == "verilator" else ("iverilog", "vvp")
    tools = {}
    for name in names:
        path = shutil.which(name)
        if path is None:
            raise BenchError(f"{name} is not on PATH, so no run can be made")
        tools[name] = path
    return tools


def find_sources(gated_src, reference_rtl):
    """The gated wrappers with the clock gate and macro models of the copy, and the ungated ones of the reference."""
    if not gated_src.is_dir():
        raise BenchError(f"the patched copy {gated_src} is missing; run make sram-gating-src first")
    gated = [gated_src / "rtl" / f"{name}.sv" for name in WRAPPERS] + [gated_src / "rtl" / "clock_gate.sv"]
    gated += [gated_src / "rtl" / "models" / f"{name}.sv" for name in MODELS]
    reference = [reference_rtl / f"{name}.sv" for name in WRAPPERS] + [reference_rtl / "clock_gate.sv"]
    reference += [reference_rtl / "models" / f"{name}.sv" for name in MODELS]
    missing = [str(path) for path in gated + reference + [BENCH] if not path.is_file()]
    if missing:
        raise BenchError(f"missing sources: {', '.join(missing)}")

    # Hold each side to its kind of wrapper
    for path in gated[:len(WRAPPERS)]:
        if "u_macro_gate" not in path.read_text():
            raise BenchError(f"{path} has no macro clock gate, so the copy is not patched; run make sram-gating-src")
    for path in reference[:len(WRAPPERS)]:
        if "u_macro_gate" in path.read_text():
            raise BenchError(f"{path} already gates its macro clock, so it cannot serve as the reference")
    return gated, reference


def rename_reference(sources, folder):
    """Copy the reference files with every module name prefixed, so that both sides build together."""
    folder.mkdir(parents=True, exist_ok=True)
    names = re.compile(r"\b(" + "|".join(WRAPPERS + MODELS + ("clock_gate",)) + r")\b")
    copies = []
    for path in sources:
        text, count = names.subn(r"reference_\1", path.read_text())
        if count == 0:
            raise BenchError(f"{path} names none of the modules to rename")
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    print(f"reference modules renamed into {folder}", flush=True)
    return copies


def plant_fault(name, sources, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in sources:
        if path.stem not in WRAPPERS:
            copies.append(path)
            continue
        text = path.read_text()
        for original, replacement in FAULTS[name]:
            if text.count(original) != 1:
                raise BenchError(f"fault {name} does not apply: {original!r} occurs {text.count(original)} times "
                                 f"in {path}")
            text = text.replace(original, replacement)
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    print(f"fault {name} planted in the gated wrappers, copies in {folder}", flush=True)
    return copies


def build(simulator, tools, sources, work, jobs):
    """Build the bench into the work folder and give the command that runs it."""
    log = work / "build.log"
    if simulator == "verilator":
        binary = work / "obj" / "bench"
        if binary.exists():
            binary.unlink()
        command = [tools["verilator"], "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "macro_gate_bench", "-j", str(jobs), "-Mdir", str(work / "obj"), "-o", "bench"]
        command += [str(path) for path in sources]
        run_command = [str(binary)]
    else:
        binary = work / "bench.vvp"
        if binary.exists():
            binary.unlink()
        command = [tools["iverilog"], "-g2012", "-s", "macro_gate_bench", "-o", str(binary)]
        command += [str(path) for path in sources]
        run_command = [tools["vvp"], "-n", str(binary)]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise BenchError(f"the build timed out after {BUILD_TIMEOUT_S} s, see {log}")
    if result.returncode != 0 or not binary.exists():
        tail = log.read_text(errors="replace").splitlines()[-5:]
        raise BenchError(f"the build failed, see {log}: " + " | ".join(tail))
    return run_command


def run_case(run_command, case, seed, work):
    """Run one case; it passes on a clean exit with its own PASS line and no error line."""
    log = work / f"{case}.log"
    command = run_command + [f"+case={case}", f"+seed={seed}"]
    finished = True
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S)
            finished = result.returncode == 0
        except subprocess.TimeoutExpired:
            stream.write(f"\ntimed out after {RUN_TIMEOUT_S} s\n")
            finished = False
    lines = log.read_text(errors="replace").splitlines()

    # Read the verdict, the counts and the reference's lost words
    reasons = []
    if not finished:
        reasons.append("the simulation failed or timed out")
    if f"running {case}" not in lines:
        reasons.append("the case did not start")
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    if errors:
        reasons.append(f"{len(errors)} error lines, first: {errors[0].strip()}")
    verdicts = [line for line in lines if line.startswith(f"CASE {case} ")]
    if not verdicts or not verdicts[-1].startswith(f"CASE {case} PASS"):
        reasons.append("no PASS line" if not verdicts else verdicts[-1])
    edges = 0
    compares = 0
    wrappers = set()
    lost = {}
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            fields = match.group("fields").split()
            counts = dict(zip(fields[0::2], (int(value) for value in fields[1::2])))
            wrappers.add(match.group("name"))
            edges += counts.get("macro_edges", 0)
            compares += counts.get("model_compares", 0)
        match = LOST_LINE.match(line)
        if match:
            lost[match.group("name")] = int(match.group("lost"))
    if wrappers != set(WRAPPERS):
        reasons.append(f"result lines for {sorted(wrappers)} only")
    if case == "scan_shift_return" and set(lost) != set(WRAPPERS):
        reasons.append("no count of the reference's lost words")
    return {"case": case, "passed": not reasons, "reason": "; ".join(reasons), "edges": edges,
            "compares": compares, "lost": lost}


if __name__ == "__main__":
    sys.exit(main())
