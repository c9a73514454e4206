#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "coypu_rcb"
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.10
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_ENABLE = "scan_en"
WINDOW = 128
SIMULATOR = ROOT / "tools" / "scan_sim.sh"
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
MACRO_MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeram7_128x64.sv", "rtl/models/fakeram7_256x32.sv"]
CELL_MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TIE_LOW = re.compile(r"^TIELO")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)\b")


class Unreadable(Exception):
    pass


def log(message):
    print(f"scan: {message}", flush=True)


# Kit abstracts

def read_pin_directions(paths):
    """Direction of every pin of every cell and macro, from LEF."""
    directions = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        macro, pin = None, None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        raise Unreadable("no cell read from the LEF files")
    return directions


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[(){},.;=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"netlist text not understood near '{text[position:position + 60]!r}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        raise Unreadable(f"netlist text not understood near '{text[position:position + 60]!r}'")
    return tokens


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def expand_range(select):
    bounds = [int(value) for value in select.strip("[]").split(":")]
    if len(bounds) == 1:
        return bounds
    high, low = bounds
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_netlist(path, top, directions):
    """Ports, cells and connectivity of the top module of a flat gate-level netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tokens = tokenize(text)
    netlist = Netlist()
    index = 0
    count = len(tokens)

    def peek(offset=0):
        return tokens[index + offset] if index + offset < count else ("end", "")

    def expect(value):
        nonlocal index
        if peek()[1] != value:
            raise Unreadable(f"expected '{value}' in the netlist, found '{peek()[1]}' after token {index}")
        index += 1

    def net_reference():
        """One bit, a bus or a concatenation, as a list of bit names, most significant first."""
        nonlocal index
        kind, value = peek()
        if value == "{":
            index += 1
            bits = []
            while True:
                bits += net_reference()
                if peek()[1] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if kind == "constant":
            index += 1
            return [value]
        if kind != "name":
            raise Unreadable(f"net expected in the netlist, found '{value}'")
        index += 1
        if peek()[0] == "select":
            select = peek()[1]
            index += 1
            return [f"{value}[{bit}]" for bit in expand_range(select)]
        if value in buses:
            return [f"{value}[{bit}]" for bit in buses[value]]
        return [value]

    # Find the top module
    buses = {}
    while index < count and not (peek() == ("name", "module") and peek(1)[1] == top):
        index += 1
    if index >= count:
        raise Unreadable(f"module {top} not found in {path}")
    index += 2
    while peek()[1] != ";":
        index += 1
    index += 1

    while True:
        kind, value = peek()
        if kind == "end":
            raise Unreadable(f"module {top} has no endmodule")
        if value == "endmodule":
            break

        # Declarations
        if value in ("input", "output", "inout", "wire"):
            index += 1
            bits = [None]
            if peek()[0] == "select":
                bits = expand_range(peek()[1])
                index += 1
            while True:
                name = peek()[1]
                index += 1
                if bits != [None]:
                    buses[name] = bits
                if value != "wire":
                    for bit in bits:
                        netlist.ports[name if bit is None else f"{name}[{bit}]"] = value
                if peek()[1] == ",":
                    index += 1
                    continue
                expect(";")
                break
            continue

        # Continuous assignment, taken as a buffer
        if value == "assign":
            index += 1
            target = net_reference()
            expect("=")
            source = net_reference()
            expect(";")
            if len(target) != len(source):
                raise Unreadable(f"assign of unequal widths to {target[0]}")
            for bit, (left, right) in enumerate(zip(target, source)):
                name = f"assign:{left}"
                netlist.cells[name] = {"master": "assign", "pins": {"A": right, "Y": left}}
                netlist.drivers[left] = (name, "Y")
                netlist.loads[right].append((name, "A"))
            continue

        # Instance
        if kind != "name" or peek(1)[0] != "name":
            raise Unreadable(f"statement not understood in the netlist at '{value} {peek(1)[1]}'")
        master, name = value, peek(1)[1]
        index += 2
        if master not in directions:
            raise Unreadable(f"cell {name} is a {master}, which no LEF describes")
        pin_directions = directions[master]
        pins = {}
        expect("(")
        while peek()[1] != ")":
            expect(".")
            pin = peek()[1]
            index += 1
            expect("(")
            bits = [] if peek()[1] == ")" else net_reference()
            expect(")")
            if len(bits) == 1 and pin in pin_directions:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if peek()[1] == ",":
                index += 1
        expect(")")
        expect(";")
        netlist.cells[name] = {"master": master, "pins": pins}
        for pin, net in pins.items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise Unreadable(f"cell {name} ({master}) has no pin {pin} in its LEF")
            if net.startswith("'") or "'" in net:
                continue
            if direction == "OUTPUT":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "output":
            netlist.loads[port].append(("port", port))
    return netlist


# Chain trace

def port_behind(netlist, net, through_gates):
    """The input port that drives a net through buffers, inverters and, for clocks, clock gates, with the
    number of inverters passed."""
    inversions = 0
    for _ in range(256):
        if netlist.ports.get(net) == "input":
            return net, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        cell = netlist.cells[driver[0]]
        master = cell["master"]
        if master == "assign" or BUFFER.match(master):
            net = cell["pins"]["A"]
        elif INVERTER.match(master):
            net = cell["pins"]["A"]
            inversions += 1
        elif through_gates and CLOCK_GATE.match(master):
            net = cell["pins"]["CLK"]
        else:
            return None, inversions
    return None, inversions


def scan_readers(netlist, net):
    """Scan inputs, lockup latch inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master = netlist.cells[name]["master"]
            if master == "assign" or BUFFER.match(master):
                todo.append((netlist.cells[name]["pins"].get("Y"), inversions))
            elif INVERTER.match(master):
                todo.append((netlist.cells[name]["pins"].get("Y"), inversions + 1))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                found.append(("latch", name, inversions))
    return [entry for entry in found if entry[1] is not None]


def trace_chain(netlist, index):
    """Follow chain `index` from scan_in to scan_out. Returns the chain's figures and a list of faults."""
    chain = {"index": index, "flops": [], "inversions": 0, "inverters": 0, "latches": [], "clocks": [],
             "complete": False}
    faults = []
    start = f"scan_in[{index}]"
    if netlist.ports.get(start) != "input":
        return chain, [f"chain {index}: port {start} is missing"]
    net = start
    last_clock = None
    latch_passed = False
    visited = set()
    while True:
        where = chain["flops"][-1] if chain["flops"] else start
        readers = scan_readers(netlist, net)
        if not readers:
            faults.append(f"chain {index}: broken after {where}, whose output reaches no scan input or scan_out")
            return chain, faults
        if len(readers) > 1:
            names = ", ".join(entry[1] for entry in readers[:4])
            faults.append(f"chain {index}: forks after {where} into {names}")
            return chain, faults
        kind, name, inversions = readers[0]
        chain["inversions"] += inversions
        chain["inverters"] += inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                faults.append(f"chain {index}: ends at {name}")
            else:
                chain["complete"] = True
            return chain, faults
        if name in visited:
            faults.append(f"chain {index}: loops back to {name}")
            return chain, faults
        visited.add(name)
        pins = netlist.cells[name]["pins"]
        clock, clock_inversions = port_behind(netlist, pins.get("CLK"), True)
        if clock not in CLOCK_PORTS or clock_inversions % 2:
            faults.append(f"chain {index}: {name} is not clocked by the rising edge of clk or ring_clk")

        # A lockup latch takes the clock of the flop ahead of it
        if kind == "latch":
            chain["latches"].append(name)
            if clock != last_clock:
                faults.append(f"chain {index}: lockup latch {name} is clocked by {clock}, not by {last_clock}")
            latch_passed = True
            net = pins.get("Q")
            continue

        enable, enable_inversions = port_behind(netlist, pins.get("SE"), False)
        if enable != SCAN_ENABLE or enable_inversions % 2:
            faults.append(f"chain {index}: the scan enable of {name} does not come from scan_en")
        if clock != last_clock:
            if last_clock is not None and not latch_passed:
                faults.append(f"chain {index}: passes from {last_clock} to {clock} at {name} without a lockup latch")
            chain["clocks"].append(clock)
        last_clock = clock
        latch_passed = False
        chain["flops"].append(name)
        chain["inversions"] += 1
        net = pins.get("QN")
        if net is None:
            faults.append(f"chain {index}: {name} has no output net")
            return chain, faults


def macro_clock_gate(netlist, name):
    """A gate that clocks SRAM clock pins alone."""
    loads = netlist.loads.get(netlist.cells[name]["pins"].get("GCLK"), [])
    return bool(loads) and all(cell != "port" and MACRO.match(netlist.cells[cell]["master"]) for cell, _ in loads)


def held_closed(netlist, name):
    """A macro clock gate whose test enable is tied low and whose enable comes from a cell that reads scan_en."""
    pins = netlist.cells[name]["pins"]
    test_driver = netlist.drivers.get(pins.get("SE"))
    if test_driver is None or not TIE_LOW.match(netlist.cells[test_driver[0]]["master"]):
        return False
    enable_driver = netlist.drivers.get(pins.get("ENA"))
    if enable_driver is None:
        return False
    inputs = [net for pin, net in netlist.cells[enable_driver[0]]["pins"].items() if pin != enable_driver[1]]
    return any(port_behind(netlist, net, False)[0] == SCAN_ENABLE for net in inputs)


def check_clock_gates(netlist):
    """Every register clock gate must be held open by scan_en, and every macro clock gate held closed by it."""
    faults = []
    gates = [name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell["master"])]
    macro_gates = 0
    for name in gates:
        if macro_clock_gate(netlist, name):
            macro_gates += 1
            if not held_closed(netlist, name):
                faults.append(f"macro clock gate {name} is not held closed by scan_en")
            continue
        enable, inversions = port_behind(netlist, netlist.cells[name]["pins"].get("SE"), False)
        if enable != SCAN_ENABLE or inversions % 2:
            faults.append(f"clock gate {name} is not held open by scan_en")
    return len(gates), macro_gates, faults


# Simulation

def kit_cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = []
    for group in CELL_MODEL_FILES:
        found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if len(found) != 1:
            raise Unreadable(f"expected one kit model file for {group} in {folder}, found {len(found)}")
        models += found
    return models


def write_simulation_netlist(source, target):
    """Point every cell at its RVT model. The kit's behavioural models exist for RVT alone, and the function of a
    cell does not depend on its threshold voltage."""
    text = Path(source).read_text()
    target.write_text(VT_SUFFIX.sub("_ASAP7_75t_R", text))


def simulate(args, netlist_path, cycles, patterns):
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    simulation_netlist = work / "netlist_rvt.v"
    write_simulation_netlist(netlist_path, simulation_netlist)
    pattern_file = work / "pattern.hex"
    pattern_file.write_text("".join(f"{word:02x}\n" for word in patterns))
    models = kit_cell_models()
    sources = [str(simulation_netlist)] + [str(ROOT / name) for name in MACRO_MODELS] + [str(BENCH)]
    for source in sources:
        if not Path(source).exists():
            raise Unreadable(f"simulation source {source} is missing")
    filelist = work / "files.f"
    filelist.write_text("".join(f"{name}\n" for name in sources))
    log_path = work / "simulation.log"
    command = [str(SIMULATOR), "scan_shift_tb", str(filelist), str(work / "cache"), *models, "--",
               f"+pattern={pattern_file}", f"+cycles={cycles}"]
    log(f"simulating {cycles} shift cycles at 10 ns, log in {log_path}")
    with open(log_path, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    lines = log_path.read_text(errors="replace").splitlines()
    samples = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            samples[int(words[1])] = words[2]
    finished = any(line.strip() == "SHIFT DONE" for line in lines)
    if result.returncode != 0 or not finished:
        tail = "\n".join(lines[-15:])
        raise Unreadable(f"the simulator exited with {result.returncode}"
                         f"{'' if finished else ' before the bench finished'}; last lines:\n{tail}")
    missing = [cycle for cycle in range(cycles) if cycle not in samples]
    if missing:
        raise Unreadable(f"{len(missing)} shift cycles have no sample, first {missing[0]}")
    return [samples[cycle] for cycle in range(cycles)]


def output_bit(sample, index):
    """Bit `index` of a sample printed most significant bit first, or None where it is unknown."""
    value = sample[len(sample) - 1 - index]
    return int(value) if value in "01" else None


def measure(samples, patterns, index):
    """The shift count and polarity at which the pattern of chain `index` shows at its scan_out over the last
    WINDOW samples."""
    inputs = [(word >> index) & 1 for word in patterns]
    outputs = [output_bit(sample, index) for sample in samples]
    first = len(samples) - WINDOW
    for length in range(1, first + 1):
        for invert in (0, 1):
            if all(outputs[cycle] == inputs[cycle - length] ^ invert for cycle in range(first, len(samples))):
                return length, invert
    return None, None


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a gate-level netlist and shift a pattern through each in simulation")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's cells and macros)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        return run(args)
    except Unreadable as error:
        print(f"scan: {error}")
        print("SCAN FAIL: the check could not run")
        return 2


def run(args):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or (sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")) +
                        sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/fakeram*.lef")))
    log(f"reading {len(lefs)} LEF files")
    directions = read_pin_directions(lefs)
    log(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist, args.top, directions)
    flop_count = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell["master"]))
    log(f"{len(netlist.cells)} cells, {flop_count} scan flops")

    # Trace every chain
    faults = []
    chains = []
    for index in range(CHAIN_COUNT):
        chain, chain_faults = trace_chain(netlist, index)
        chains.append(chain)
        faults += chain_faults
        state = "complete" if chain["complete"] else "BROKEN"
        domains = " then ".join(chain["clocks"]) or "none"
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        log(f"chain {index}: {len(chain['flops'])} flops and {chain['inverters']} inverters, {chain['inversions']} "
            f"inversions ({polarity}), {len(chain['latches'])} lockup latches, clocks {domains}, {state}")
        for fault in chain_faults[:5]:
            log(f"  {fault}")
    gate_count, macro_gates, gate_faults = check_clock_gates(netlist)
    faults += gate_faults
    log(f"{gate_count} clock gates, {macro_gates} of them on SRAM clocks, {len(gate_faults)} not held as they must be")

    # Cover every scan flop once, with lengths within the spread
    on_chains = [name for chain in chains for name in chain["flops"]]
    if len(set(on_chains)) != len(on_chains):
        faults.append("a flop sits on two chains")
    if len(on_chains) != flop_count:
        faults.append(f"{flop_count - len(set(on_chains))} scan flops are on no chain")
    lengths = [len(chain["flops"]) for chain in chains if chain["complete"]]
    if len(lengths) == CHAIN_COUNT:
        spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
        log(f"lengths {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart "
            f"(at most {100 * CHAIN_SPREAD:.0f}%)")
        if spread > CHAIN_SPREAD:
            faults.append(f"chain lengths differ by {100 * spread:.1f}%")

    # Shift a random pattern through every chain
    longest = max([len(chain["flops"]) for chain in chains] + [flop_count // CHAIN_COUNT])
    cycles = int(longest * (1 + CHAIN_SPREAD)) + WINDOW + 2
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    samples = simulate(args, args.netlist, cycles, patterns)
    for chain in chains:
        index = chain["index"]
        expected = len(chain["flops"])
        expected_invert = chain["inversions"] % 2
        length, invert = measure(samples, patterns, index)
        if length is None:
            faults.append(f"chain {index}: the pattern never reaches scan_out[{index}]")
            log(f"chain {index}: simulated, pattern not seen at scan_out[{index}]")
            continue
        seen = f"pattern out after {length} shifts, {'inverted' if invert else 'true'}"
        if not chain["complete"]:
            log(f"chain {index}: simulated, {seen}, but the trace is broken")
            continue
        expectation = f"{expected} shifts, {'inverted' if expected_invert else 'true'}"
        if (length, invert) != (expected, expected_invert):
            faults.append(f"chain {index}: {seen}, against {expectation} from the trace")
            log(f"chain {index}: simulated, {seen}, expected {expectation}: FAIL")
        else:
            log(f"chain {index}: simulated, {seen}: pass")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"SCAN FAIL: {len(faults)} faults")
        return 1
    print(f"SCAN PASS: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops shift the pattern in simulation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
