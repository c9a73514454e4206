#!/usr/bin/env python3
# SRAM enabled cycles in the workload

import argparse
import csv
import json
import os
import re
import shutil
import sys
import time
import tomllib
from pathlib import Path

from bench_build import step

ROOT = Path(__file__).resolve().parent.parent
BIND_FILE = ROOT / "scripts" / "enabled_cycles.sv"
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 900

# Wrappers by instance path under the testbench's dut, with the macro inside each
MACROS = [(f"u_snapshot.u_bank_{bank}", "fakeram_256x64") for bank in range(8)] + [
    ("u_tap_store.u_memory", "fakeram7_128x64"),
    ("u_update_log.u_memory", "fakeram7_256x32"),
]

COUNT_LINE = re.compile(r"^SRAM COUNT (?P<after>AFTER RESET )?(?P<path>\S+)\.u_enabled_cycles (?P<fields>.*)$")


def main():
    parser = argparse.ArgumentParser(
        description="Count the cycles in which each SRAM is enabled in the workload run, and its expected clock power "
                    "once the macro clock is gated")
    parser.add_argument("--design", type=Path, default=ROOT / "build" / "overrange" / "design.json",
                        help="design description of the copy with the free macro clocks")
    parser.add_argument("--gated-design", type=Path, default=ROOT / "build" / "sram_gating" / "design.json",
                        help="design description of the copy with the macro clock gates")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff" / "coypu_rcb_fast.toml",
                        help="sign-off configuration that names the macro models and the power workload")
    parser.add_argument("--period-ps", type=float, default=645.0, help="clk period of the run")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sram_gating" / "enables", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    parser.add_argument("--free-only", action="store_true",
                        help="count the free-clock copy alone; the edges at the macro clock pins of the gated copy "
                             "are then left unchecked, and the verdict says so")
    parser.add_argument("--bad-input", action="store_true",
                        help="hold the free-clock copy to the gated copy's rule that each macro sees only its "
                             "enabled edges; the check must fail")
    args = parser.parse_args()
    args.out = args.out.resolve()
    started = time.monotonic()

    # Find the simulator, the kit's cell models and the macro energy
    verilator = shutil.which("verilator")
    if verilator is None:
        return fail("verilator is not on PATH, so no run can be made")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    cells = sorted((flow_home / "platforms" / "asap7" / "verilog" / "stdcell").glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not cells:
        return fail(f"no sequential cell models of the kit under {flow_home}, for the clock gates")
    energy = {}
    for cell in sorted({cell for _, cell in MACROS}):
        liberty = flow_home / "platforms" / "asap7" / "lib" / "NLDM" / f"{cell}.lib"
        try:
            energy[cell] = clock_energy_pj(liberty)
        except (OSError, ValueError) as error:
            return fail(f"{liberty}: {error}")
        print(f"{cell}: {energy[cell]:.3f} pJ a clock cycle on its clk pin ({liberty.name})", flush=True)

    # Find the workload run and the macro models of the sign-off configuration
    try:
        config = tomllib.loads(args.config.read_text())
    except (OSError, ValueError) as error:
        return fail(f"cannot read {args.config}: {error}")
    models = [name for macro in config.get("macro", []) for name in macro.get("model", [])]
    workload = config.get("power", {}).get("workload")
    if not workload:
        return fail(f"{args.config} names no [power] workload")
    if "from_ns" in config.get("power", {}) or "to_ns" in config.get("power", {}):
        print("note: the configuration sets a power window; the counts below cover the whole run", flush=True)
    period_ns = args.period_ps / 1000.0
    print(f"workload {workload} at {args.period_ps:g} ps", flush=True)

    # Count in the copy with the free macro clocks
    free = count_copy("free", args.design, models, cells, workload, period_ns, verilator, args)
    if isinstance(free, str):
        return fail(free)
    problems = []
    for path, cell in MACROS:
        if free[path]["ram_edges"] != free[path]["cycles"]:
            problems.append(f"free clock: {path}.u_ram sees {free[path]['ram_edges']} edges in "
                            f"{free[path]['cycles']} cycles")

    # Count in the gated copy, or in the free one held to the gated rule on a bad input
    gated = None
    gated_note = ""
    if args.bad_input:
        print("bad input: holding the free-clock copy to the gated rule", flush=True)
        gated = free
    elif args.free_only:
        gated_note = f"gated copy not checked: {args.gated_design} was not read (--free-only)"
    elif args.gated_design.exists():
        gated = count_copy("gated", args.gated_design, models, cells, workload, period_ns, verilator, args)
        if isinstance(gated, str):
            return fail(gated)
    else:
        return fail(f"{args.gated_design} is missing, so the edges at the gated macro clocks cannot be counted "
                    "(run make sram-gating-src, or give --free-only)")
    if gated is not None:
        for path, cell in MACROS:
            expected = free[path]["enabled"] - free[path]["enabled_in_scan"]
            if gated[path]["enabled"] != free[path]["enabled"]:
                problems.append(f"{path}: enabled in {gated[path]['enabled']} cycles in the gated copy, "
                                f"{free[path]['enabled']} in the free one")
            if gated[path]["ram_edges"] != expected:
                problems.append(f"{path}.u_ram sees {gated[path]['ram_edges']} edges, enabled with scan_en low in "
                                f"{expected} cycles")

    # Tabulate each macro and the expected clock power
    lines, totals = table(free, gated, energy, period_ns)
    lines += ["", f"window: the whole run, from time zero to the end at {free['end_ns']:.3f} ns, "
                  f"{free['cycles']} clk cycles of {args.period_ps:g} ps"]
    after = free[MACROS[0][0]]
    lines.append(f"after reset: {after['run_cycles']} clk cycles from the first edge after the core left reset; "
                 + ("every enable falls in it" if all(free[path]["run_enabled"] == free[path]["enabled"]
                                                     for path, _ in MACROS) else "enables before it differ"))
    baseline = signoff_power()
    if baseline is not None:
        lines.append(f"release 1.3 sign-off power {baseline:.3f} mW, less the saving: "
                     f"{baseline - totals['saving']:.3f} mW before the gates' own power")
    if gated_note:
        lines.append(gated_note)
    text = "\n".join(lines)
    print("\n" + text, flush=True)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "enabled_cycles.txt").write_text(text + "\n")

    # Verdict
    seconds = time.monotonic() - started
    if problems:
        for problem in problems:
            print(f"  {problem}")
        if args.bad_input:
            print(f"bad input: {len(problems)} macros fail the gated rule in the free-clock copy, as they must")
        return fail(f"{len(problems)} counts disagree ({seconds:.0f} s)")
    checked = "free-clock copy alone" if gated is None else "gated copy sees exactly the enabled edges"
    if args.bad_input:
        checked = "the free-clock copy passed the gated rule on a bad input, so the edge check does not work"
    print(f"ENABLED CYCLES PASS: {len(MACROS)} macros counted over {free['cycles']} cycles, {checked} "
          f"({seconds:.0f} s)")
    return 0


def fail(message):
    print(f"ENABLED CYCLES FAIL: {message}", flush=True)
    return 1


def run_name(entry):
    """Name of a bench run as sign-off gives it: plusargs joined by commas, a path by its last folder."""
    parts = []
    for item in entry.split():
        key, equals, value = item.lstrip("+").partition("=")
        if "/" in value:
            value = Path(value).name
        parts.append(key + equals + value)
    return ",".join(parts)


def clock_energy_pj(liberty):
    """Rise plus fall energy of the clk pin, in pJ; every entry of a table must be equal."""
    text = liberty.read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        raise ValueError("energy is not in pJ (capacitive_load_unit 1 pF, voltage_unit 1 V expected)")
    match = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\n", text, re.S)
    if match is None:
        raise ValueError("no clk pin")
    total = 0.0
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\(([^)]*)\)", match.group(1), re.S)
        if table is None:
            raise ValueError(f"no {kind} on the clk pin")
        values = {float(value) for value in re.findall(r"[-0-9.eE]+", table.group(1))}
        if len(values) != 1:
            raise ValueError(f"{kind} of the clk pin varies ({sorted(values)})")
        total += values.pop()
    return total


def count_copy(label, design_path, models, cells, workload, period_ns, verilator, args):
    """Build one copy with the counters bound in, run the workload and read the counts."""
    work = args.out / label
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(design_path.read_text())
    except (OSError, ValueError) as error:
        return f"cannot read {design_path}: {error}"

    # Take the copy's own workload plusargs, and hold the gated copy's stated clk period to the run's
    matches = [entry for entry in design["bench"]["plusargs"] if run_name(entry) == workload]
    if len(matches) != 1:
        return f"{len(matches)} bench runs of {design_path} are named {workload}"
    plusargs = matches[0].split()
    stated_ns = design["clocks"][0]["period_ns"]
    if label == "gated" and abs(stated_ns - period_ns) > 0.0005:
        return f"{design_path} states a clk period of {stated_ns} ns, the run is at {period_ns} ns"
    print(f"{label}: {' '.join(plusargs)} +period_ns={period_ns:.6f}", flush=True)
    sources = [ROOT / name for name in design["files"] + models + design["bench"]["files"]] + [BIND_FILE]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        return f"{label} copy: missing sources {missing}"
    timescale = design["bench"].get("timescale", "1ns/1ps")

    # Build with the counters bound into the wrappers
    binary = work / "obj" / "bench"
    if binary.exists():
        binary.unlink()
    print(f"{label}: building the testbench of {design_path} with {args.jobs} jobs into {work / 'obj'}", flush=True)
    command = [verilator, "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.jobs), "--output-split", "5000",
               "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench",
               *map(str, sources), *[item for path in cells for item in ("-v", str(path))]]
    if not step(command, work / "build.log", BUILD_TIMEOUT_S) or not binary.exists():
        return f"{label} copy: the build failed, see {work / 'build.log'}"

    # Run the workload at the chosen period, which sign-off also adds last
    log = work / "workload.log"
    print(f"{label}: running the workload into {log}", flush=True)
    finished = step([str(binary), "+verilator+seed+1", *plusargs, f"+period_ns={period_ns:.6f}"], log, RUN_TIMEOUT_S)
    lines = log.read_text(errors="replace").splitlines()
    bench = [line.strip() for line in lines if line.startswith("BENCH")]
    if not finished or not bench or bench[-1] != "BENCH PASS":
        return f"{label} copy: the workload run did not end in BENCH PASS, see {log}"

    # Read one pair of count lines per wrapper
    counts = {}
    for line in lines:
        match = COUNT_LINE.match(line.strip())
        if match is None:
            continue
        path = match.group("path").split(".dut.", 1)[-1]
        prefix = "run_" if match.group("after") else ""
        fields = match.group("fields").split()
        entry = counts.setdefault(path, {})
        for key, value in zip(fields[0::2], fields[1::2]):
            name = prefix + key
            if name in entry:
                return f"{label} copy: {path} printed {key} twice"
            entry[name] = float(value) if key == "end_ns" else int(value)
    wanted = {"cycles", "enabled", "scan_cycles", "enabled_in_scan", "ram_edges", "run_cycles", "run_enabled",
              "run_ram_edges", "run_end_ns"}
    absent = [path for path, _ in MACROS if path not in counts or not wanted <= counts[path].keys()]
    if absent:
        return f"{label} copy: no counts from {', '.join(absent)}"
    unknown = sorted(set(counts) - {path for path, _ in MACROS})
    if unknown:
        return f"{label} copy: counts from wrappers not listed: {', '.join(unknown)}"
    cycles = {counts[path]["cycles"] for path, _ in MACROS}
    if len(cycles) != 1:
        return f"{label} copy: the wrappers count different clk cycles {sorted(cycles)}"
    counts["cycles"] = cycles.pop()
    windows = {counts[path]["run_cycles"] for path, _ in MACROS}
    if len(windows) != 1 or not 0 < min(windows) < counts["cycles"]:
        return f"{label} copy: no window after reset, the wrappers count {sorted(windows)} cycles after it"
    counts["end_ns"] = counts[MACROS[0][0]]["run_end_ns"]
    print(f"{label}: {len(MACROS)} wrappers counted over {counts['cycles']} cycles to {counts['end_ns']:.3f} ns",
          flush=True)
    return counts


def table(free, gated, energy, period_ns):
    """Rows of enabled cycles, share and expected clock-pin power, and their sums."""
    header = (f"{'macro':<24} {'cell':<16} {'enabled':>8} {'share':>7} {'expected mW':>11} {'free mW':>8} "
              f"{'saving mW':>9} {'enabled after reset':>19} {'gated edges':>11}")
    lines = [header]
    totals = {"enabled": 0, "expected": 0.0, "free": 0.0, "saving": 0.0}
    cycles = free["cycles"]
    for path, cell in MACROS:
        counts = free[path]
        free_mw = energy[cell] / period_ns
        expected_mw = counts["enabled"] * energy[cell] / (cycles * period_ns)
        edges = "-" if gated is None else str(gated[path]["ram_edges"])
        lines.append(f"{path:<24} {cell:<16} {counts['enabled']:>8} {100.0 * counts['enabled'] / cycles:>6.2f}% "
                     f"{expected_mw:>11.3f} {free_mw:>8.3f} {free_mw - expected_mw:>9.3f} "
                     f"{counts['run_enabled']:>19} {edges:>11}")
        totals["enabled"] += counts["enabled"]
        totals["expected"] += expected_mw
        totals["free"] += free_mw
        totals["saving"] += free_mw - expected_mw
    lines.append(f"{'all ten':<24} {'':<16} {totals['enabled']:>8} "
                 f"{100.0 * totals['enabled'] / (cycles * len(MACROS)):>6.2f}% {totals['expected']:>11.3f} "
                 f"{totals['free']:>8.3f} {totals['saving']:>9.3f}")
    return lines, totals


def signoff_power():
    """Release 1.3's power from the record of the last whole sign-off, if it is there."""
    try:
        with open(ROOT / "runs" / "signoff.csv") as handle:
            for row in csv.DictReader(handle):
                if row["name"] == "coypu_rcb_fast" and row["figure"] == "power_mw":
                    return float(row["value"])
    except (OSError, KeyError, ValueError):
        return None
    return None


if __name__ == "__main__":
    sys.exit(main())
