#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["+test=core_reset", "+test=ring_reset"]
PERIOD = "+period_ns=0.678"

# A cycle after reset at which the bad-input check drives an unknown sb0_valid
BAD_INPUT_CYCLE = 2000


def main():
    parser = argparse.ArgumentParser(
        description="Run the testbench's reset runs in a four-state simulation and require every "
                    "control output to be known after reset")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff" / "coypu_rcb.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "four_state")
    parser.add_argument("--bad-input", action="store_true",
                        help=f"drive sb0_valid unknown for 3 cycles from cycle {BAD_INPUT_CYCLE}; the check must fail")
    args = parser.parse_args()

    # Collect the sources: design, macro models, kit cell models, testbench
    if not args.design.exists():
        print(f"FAIL: {args.design} is missing, so the simulation cannot run")
        return 1
    design = json.loads(args.design.read_text())
    config = tomllib.loads(args.config.read_text())
    files = list(design["files"])
    for macro in config.get("macro", []):
        files += macro.get("model", [])
    files += design["bench"]["files"]
    missing = [name for name in files if not (ROOT / name).exists()]
    if missing:
        print(f"FAIL: missing sources {missing}")
        return 1
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = sorted(glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    if not libraries:
        print(f"FAIL: no kit cell models under {flow_home}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    filelist = args.out / "files.f"
    filelist.write_text("".join(f"{ROOT / name}\n" for name in files))

    failures = 0
    for run in RUNS:
        plusargs = [run, PERIOD]
        if args.bad_input:
            plusargs.append(f"+inject_x={BAD_INPUT_CYCLE}")
        name = run.lstrip("+").replace("=", "_")
        log = args.out / f"{name}.log"
        print(f"four-state run {run} ...", flush=True)
        command = [str(ROOT / "tools" / "four_state.sh"), design["bench"]["top"], str(filelist),
                   str(args.out / "cache"), *libraries, "--", *plusargs]
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        failures += judge(run, log, result.returncode)

    if failures:
        print(f"FOUR-STATE FAIL: {failures} of {len(RUNS)} runs failed; logs in {args.out}")
        return 1
    print(f"FOUR-STATE PASS: {len(RUNS)} runs, no unknown control output after reset")
    return 0


def judge(run, log, returncode):
    """A run passes on a four-state simulation that ends in BENCH PASS, with no error line."""
    lines = log.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if line.startswith("[") or line.startswith("BENCH") or
                   line.startswith("ERROR") or line.startswith("FIGURE")]
    reasons = []
    if not any("simulation holds four states" in line for line in lines):
        reasons.append("the simulation did not hold four states")
    unknown = [line for line in lines if "unknown" in line and line.startswith("ERROR")]
    if unknown:
        reasons.append(f"{len(unknown)} unknown outputs, first: {unknown[0]}")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors and not unknown:
        reasons.append(f"{len(errors)} error lines, first: {errors[0]}")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        reasons.append("the run did not end in BENCH PASS")
    if returncode != 0:
        reasons.append(f"the simulator exited with {returncode}")
    if reasons:
        print(f"  FAIL {run}: " + "; ".join(reasons))
        return 1
    print(f"  pass {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
