#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL.

    equiv.py --netlist N.v --work DIR --top T --lib L.. [--stages DIR] [--scan] -- RTL..

Writes the RTL's reference with gatesyn and proves the netlist against it with eqcheck. With --scan the netlist
holds the scan chains: scan_en is held at 0 and scan_out is left out of both designs. Register clones of the layout
(NAME_cloneN) are merged into their originals once each is shown to be a copy. Only eqcheck's exit 0 passes.
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["clk", "ring_clk"]
SCAN_INPUT_PINS = {"SI"}
CLONE_NAME = re.compile(r"^(.*)_clone[0-9]+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^(\s*assign\s+\S+(?:\s+\S+)?\s*=\s*)(\\\S+|[^\s;]+)(\s*)$", re.S)


def log(message):
    print(f"equiv: {message}", flush=True)


def run(command, log_path, cwd=None):
    log(" ".join(command[:2]) + f" .. (log {log_path})")
    with open(log_path, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def without_scan_out(text):
    """Turn scan_out from an output port of a netlist into an inner wire."""
    text, ports = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
    if not ports:
        text, ports = re.subn(r"\bscan_out\s*,\s*", "", text, count=1)
    text, declared = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
    if not ports or not declared:
        sys.exit("equiv: cannot find the scan_out port in the netlist")
    return text


def read_cells(libraries, names):
    """Pin directions, output functions and storage of those named cells that the Liberty files describe. A cell
    without a flip-flop or latch has no storage."""
    cells = {}
    for path in libraries:
        if names <= set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for body in re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]:
            name = body.split(")", 1)[0].strip().strip('"')
            if name not in names or name in cells:
                continue
            pins = {}
            functions = {}
            for pin, attributes in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*(\w+)", attributes)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if direction:
                    pins[pin] = direction.group(1)
                if function:
                    functions[pin] = re.sub(r"[\s()]", "", function.group(1))
            storage = re.search(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", body)
            if storage:
                attributes = re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", storage.group(2))
                storage = (storage.group(1), tuple(sorted(attributes)))
            cells[name] = {"pins": pins, "functions": functions, "storage": storage}
    return cells


def merge_clones(text, libraries):
    """Merge every register clone into its original, after checking that it is a copy.

    A clone is a register named after another with a _cloneN suffix. It must hold a cell of the same pins and
    storage as its original, and read on every input but the scan input what the original reads: the same net
    through buffers and inverter pairs, a tie of the same value, or the output of another copy of one register. Its loads then move to the
    original's output net and the clone is dropped. Returns the new text and the number of clones merged."""
    statements = text.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in ("module", "assign", "wire", "input", "output", "inout"):
            pins = {pin: net for pin, net in CONNECTION.findall(found.group(3))}
            instances[found.group(2)] = (found.group(1), pins, index)
    clones = {}
    for name in instances:
        found = CLONE_NAME.match(name)
        if found and found.group(1) in instances:
            clones[name] = found.group(1)
    if not clones:
        return text, 0

    # Read the cells, and keep the clones of registers
    cells = read_cells(libraries, {master for master, _, _ in instances.values()})
    missing = {instances[name][0] for name in list(clones) + list(clones.values())} - set(cells)
    if missing:
        sys.exit(f"equiv: no Liberty file describes {', '.join(sorted(missing))}")
    clones = {clone: original for clone, original in clones.items() if cells[instances[original][0]]["storage"]}
    if not clones:
        return text, 0

    # Find the driver of each net, the cells that only repeat or invert their one input, and the tie cells
    drivers = {}
    repeaters = {}
    ties = {}
    for name, (master, pins, _) in instances.items():
        cell = cells.get(master)
        if not cell:
            continue
        for pin, direction in cell["pins"].items():
            if direction == "output" and pins.get(pin):
                drivers[pins[pin]] = name
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and not cell["storage"]:
            function = cell["functions"].get(outputs[0])
            if function in (inputs[0], "!" + inputs[0]):
                repeaters[master] = (inputs[0], function.startswith("!"))
        if not inputs and len(outputs) == 1 and cell["functions"].get(outputs[0]) in ("0", "1"):
            ties[master] = cell["functions"][outputs[0]]

    def source(net):
        """The net that a net repeats through buffers and inverters, and whether it is inverted. A tie's net is named
        by its value, since the layout may split one tie into several."""
        inverted = False
        for _ in range(256):
            driver = drivers.get(net)
            if driver is not None and instances[driver][0] in ties:
                return f"tie {ties[instances[driver][0]]}", inverted
            if driver is None or instances[driver][0] not in repeaters:
                break
            pin, inverts = repeaters[instances[driver][0]]
            net = instances[driver][1].get(pin)
            inverted ^= inverts
        return net, inverted

    # Name the register behind each output of a copied register
    family = {}
    outputs = {}
    for name in list(clones) + list(set(clones.values())):
        master, pins, _ = instances[name]
        output = [pin for pin, direction in cells[master]["pins"].items() if direction == "output"]
        if len(output) != 1 or not pins.get(output[0]):
            sys.exit(f"equiv: {name} has not exactly one connected output")
        outputs[name] = pins[output[0]]
        family[pins[output[0]]] = clones.get(name, name)

    def origin(net):
        net, inverted = source(net)
        return family.get(net, net), inverted

    # Check each clone against its original
    faults = {}
    for clone, original in sorted(clones.items()):
        clone_master, clone_pins, _ = instances[clone]
        master, pins, _ = instances[original]
        if (cells[clone_master]["storage"], cells[clone_master]["pins"]) != (cells[master]["storage"],
                                                                               cells[master]["pins"]):
            faults.setdefault(clone, []).append(f"is a {clone_master}, which does not act as a {master}")
            continue
        for pin, direction in cells[master]["pins"].items():
            if direction != "input" or pin in SCAN_INPUT_PINS:
                continue
            if origin(clone_pins.get(pin)) != origin(pins.get(pin)):
                faults.setdefault(clone, []).append(f"reads {clone_pins.get(pin)} on {pin} where {original} reads "
                                                    f"{pins.get(pin)}")
    if faults:
        for clone, reasons in list(faults.items())[:20]:
            log(f"{clone} {'; '.join(reasons)}")
        sys.exit(f"equiv: {len(faults)} of {len(clones)} register clones differ from their originals")

    # Move the loads of each clone to its original and drop the clone
    renamed = {outputs[clone]: outputs[original] for clone, original in clones.items()}
    dropped = {instances[clone][2] for clone in clones}

    def spelled(net):
        return net + " " if net.startswith("\\") else net

    def rename(found):
        if found.group(2) not in renamed:
            return found.group(0)
        return f".{found.group(1)}({spelled(renamed[found.group(2)])})"

    kept = []
    for index, statement in enumerate(statements[:-1]):
        if index in dropped:
            continue
        found = INSTANCE.match(statement)
        assigned = ASSIGN.match(statement)
        if found and found.group(2) in instances:
            statement = CONNECTION.sub(rename, statement)
        elif assigned and assigned.group(2) in renamed:
            statement = assigned.group(1) + spelled(renamed[assigned.group(2)]) + assigned.group(3)
        elif not statement.lstrip().startswith("wire") and any(net in statement for net in renamed):
            sys.exit(f"equiv: a clone's output is read where no pin or assignment takes it: {statement.strip()[:120]}")
        kept.append(statement)
    return ";".join(kept + statements[-1:]), len(clones)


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

    # Copy the netlist with its clones merged. A clone is merged only with the scan chains held off, since it takes
    # another scan input than its original.
    text = open(options.netlist).read()
    if options.scan:
        text = without_scan_out(text)
    text, merged = merge_clones(text, options.lib)
    if merged and not options.scan:
        sys.exit("equiv: the netlist holds register clones, which are merged only with --scan")
    if merged:
        log(f"{merged} register clones merged into their originals, each a copy on every input but the scan input")
    open(f"{inputs}/net.v", "w").write(text)

    # Write the reference of the RTL
    reference = [shutil.which("gatesyn") or "gatesyn", "ref", "--top", options.top, "-o", f"{inputs}/ref.v",
                 "--findings", f"{inputs}/ref.found", "--threads", options.threads]
    for lib in options.lib:
        reference += ["--lib", lib]
    if options.scan:
        reference += ["--remove-port", "scan_out"]
    if run(reference + [os.path.abspath(path) for path in options.rtl], f"{work}/ref.log"):
        sys.exit(f"equiv: the reference was not written, see {work}/ref.log")

    # Copy the synthesis stages, which guide the search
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
