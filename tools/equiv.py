#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL.

    equiv.py --netlist N.v --work DIR --top T --lib L.. [--stages DIR] [--scan] -- RTL..

Writes the RTL's reference with gatesyn and proves the netlist against it with eqcheck. With --scan the netlist
holds the scan chains: scan_en is held at 0 and scan_out is left out of both designs. Only eqcheck's exit 0 passes.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["clk", "ring_clk"]


def log(message):
    print(f"equiv: {message}", flush=True)


def run(command, log_path, cwd=None):
    log(" ".join(command[:2]) + f" .. (log {log_path})")
    with open(log_path, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def without_scan_out(source, target):
    """Copy a netlist with scan_out turned from an output port into an inner wire."""
    text = open(source).read()
    text, ports = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
    if not ports:
        text, ports = re.subn(r"\bscan_out\s*,\s*", "", text, count=1)
    text, declared = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
    if not ports or not declared:
        sys.exit("equiv: cannot find the scan_out port in the netlist")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Equivalence of a netlist with the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # The checker refuses a path through a link and inputs in its working folder
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Write the reference of the RTL
    reference = [shutil.which("gatesyn") or "gatesyn", "ref", "--top", options.top, "-o", f"{inputs}/ref.v",
                 "--findings", f"{inputs}/ref.found", "--threads", options.threads]
    for lib in options.lib:
        reference += ["--lib", lib]
    if options.scan:
        reference += ["--remove-port", "scan_out"]
    if run(reference + [os.path.abspath(path) for path in options.rtl], f"{work}/ref.log"):
        sys.exit(f"equiv: the reference was not written, see {work}/ref.log")

    # Copy the netlist and the synthesis stages beside it
    if options.scan:
        without_scan_out(options.netlist, f"{inputs}/net.v")
    else:
        shutil.copyfile(options.netlist, f"{inputs}/net.v")
    hints = []
    if options.stages:
        shutil.copytree(options.stages, f"{inputs}/stages")
        hints = ["in/stages"]

    # Write the job: registers may be free, several clocks run, so glitches and crossings are left unchecked
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if options.scan:
        job.append("constants: {scan_en: 0}")
    if hints:
        job.append(f"hints: {quoted(hints)}")
    with open(f"{work}/job.yaml", "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = run([shutil.which("eqcheck") or "eqcheck", "--config", "job.yaml"], f"{work}/run.log", cwd=work)
    verdict = [line for line in open(f"{work}/run.log") if "Verdict:" in line]
    log(verdict[-1].split("Verdict:", 1)[1].strip() if verdict else f"no verdict, exit {status}")
    sys.exit(status)


if __name__ == "__main__":
    main()
