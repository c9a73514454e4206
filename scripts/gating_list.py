#!/usr/bin/env python3
"""Choose the registers of release 1.2 that a clock gate of their own data can stop.

A register whose next state equals its present state needs no clock edge. Where the RTL loads a register on every
clock, a gate whose enable is "some bit of the register changes" (an XNOR of D and QN per bit, an OR of those, an
integrated clock gate) keeps the function, and stops the clock of a register that seldom changes.

Inputs: the survey of the routed layout (flow/lowpower/gating_survey.tcl: setup slack at D, clock, clock gate above,
port paths), the workload activity that sign-off wrote for that layout, and sign-off's power table of it.
Output: the list that the floorplan hook reads, one group a line ("GROUP REGISTER..."), and a report with the
estimate of what each group saves.
"""

import argparse
import collections
import re
import sys

FREQUENCY_HZ = 1.0e12 / 678.0
# Registers of the ring interface, the register file that the ring writes and the reset synchronizers stand in
# the crossing checks, whose schemes read their enables and stages; none is gated here.
EXCLUDED_PREFIXES = ("u_ring_node.", "u_registers.", "u_core_reset.", "u_ring_reset.")
# Power of one integrated clock gate with its clock running (sign-off's table of r19: 0.5 to 0.6 uW for RVT and LVT)
GATE_UW = 0.6
# Power of one XNOR and its share of the OR tree, with inputs that seldom change (leakage and the rare toggle)
BIT_UW = 0.05
# Power left in a flop whose clock stops (sign-off's table of r19: flops behind the RTL's gates take 0.03 uW)
STOPPED_UW = 0.03


def read_survey(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"gating_list: {path}:{number}: cannot read '{line.strip()}'")
            name, master, slack, clock, gate, port = fields
            registers[name] = {"master": master, "slack": float(slack), "clock": clock, "gate": gate,
                               "port": port == "1"}
    if not registers:
        sys.exit(f"gating_list: no registers in {path}")
    return registers


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = float(match.group(2))
    if not activity:
        sys.exit(f"gating_list: no pin activity in {path}")
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"gating_list: {path} has no instance power table")
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[total]) * 1e6
    return power


def group_key(name):
    """The register that a flop is a bit of: the name without its last index and the synthesis suffix."""
    base = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("survey")
    parser.add_argument("activity")
    parser.add_argument("power")
    parser.add_argument("output")
    parser.add_argument("report")
    parser.add_argument("--min-slack", type=float, required=True, help="setup slack at D in ps that a gated bit needs")
    parser.add_argument("--max-toggle", type=float, required=True, help="highest share of cycles in which a bit changes")
    parser.add_argument("--max-bits", type=int, required=True, help="most bits behind one gate")
    parser.add_argument("--pool-bits", type=int, required=True, help="registers of fewer bits share a gate per module")
    parser.add_argument("--min-saving", type=float, required=True, help="least estimated saving of a group in uW")
    parser.add_argument("--source", required=True, help="the run that the inputs come from, for the file's header")
    args = parser.parse_args()

    registers = read_survey(args.survey)
    activity = read_activity(args.activity)
    power = read_power(args.power)

    reasons = collections.Counter()
    candidates = collections.defaultdict(list)
    for name, register in registers.items():
        if register["gate"] != "-":
            reasons["behind a clock gate of the RTL"] += 1
            continue
        if register["clock"] != "clk":
            reasons["ring clock"] += 1
            continue
        if register["port"]:
            reasons["on a port path"] += 1
            continue
        if "_clone" in name:
            reasons["clone made by the layout, which takes its register's clock"] += 1
            continue
        if name.startswith(EXCLUDED_PREFIXES):
            reasons["ring interface, register file or reset synchronizer"] += 1
            continue
        for pin in ("D", "QN", "CLK"):
            if f"{name}.{pin}" not in activity:
                sys.exit(f"gating_list: no activity for {name}.{pin}")
        if name not in power:
            sys.exit(f"gating_list: no power for {name}")
        toggle = activity[f"{name}.QN"] / FREQUENCY_HZ
        if toggle > args.max_toggle:
            reasons[f"changes in more than {args.max_toggle:.0%} of cycles"] += 1
            continue
        if register["slack"] < args.min_slack:
            reasons[f"setup slack under {args.min_slack:.0f} ps"] += 1
            continue
        candidates[group_key(name)].append((name, toggle, power[name]))

    # A register of fewer than --pool-bits bits shares a gate with the other small registers of its module
    pools = collections.defaultdict(list)
    for key in list(candidates):
        if len(candidates[key]) < args.pool_bits:
            scope = key.rsplit(".", 1)[0] if "." in key else "(top)"
            pools[f"{scope}.(small)"].extend(candidates.pop(key))
    candidates.update(pools)

    groups = []
    for key, bits in sorted(candidates.items()):
        bits.sort()
        for start in range(0, len(bits), args.max_bits):
            chunk = bits[start:start + args.max_bits]
            # The gate opens in every cycle in which some bit changes: at most the sum of the bits' shares
            opened = min(1.0, sum(toggle for _, toggle, _ in chunk))
            before = sum(flop for _, _, flop in chunk)
            after = len(chunk) * STOPPED_UW + opened * (before - len(chunk) * STOPPED_UW) + GATE_UW + len(chunk) * BIT_UW
            saving = before - after
            label = key if len(bits) <= args.max_bits else f"{key}#{start // args.max_bits}"
            if saving < args.min_saving:
                reasons["in a group that saves too little"] += len(chunk)
                continue
            groups.append((label, chunk, opened, before, saving))

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/gating_list.py (make lowpower-gating-list) from {args.source}\n")
        out.write(f"# Registers gated by their own data: a group a line, its name and its flops; at least "
                  f"{args.min_slack:.0f} ps of setup slack, changing in at most {args.max_toggle:.0%} of cycles, "
                  f"at most {args.max_bits} bits a gate\n")
        for label, chunk, _, _, _ in groups:
            out.write(" ".join([label] + [name for name, _, _ in chunk]) + "\n")

    total_bits = sum(len(chunk) for _, chunk, _, _, _ in groups)
    total_before = sum(before for _, _, _, before, _ in groups)
    total_saving = sum(saving for _, _, _, _, saving in groups)
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    for label, chunk, _, _, saving in groups:
        unit = label.split(".")[0] if "." in label else "(top)"
        by_unit[unit][0] += 1
        by_unit[unit][1] += len(chunk)
        by_unit[unit][2] += saving
    with open(args.report, "w") as out:
        out.write(f"gating_list: {len(groups)} gates over {total_bits} flops, which take {total_before / 1000:.2f} mW "
                  f"now; estimated saving {total_saving / 1000:.2f} mW (clock tree above the gates not counted)\n")
        out.write("gating_list: flops left out\n")
        for reason, count in sorted(reasons.items(), key=lambda item: -item[1]):
            out.write(f"  {count:6d}  {reason}\n")
        out.write("gating_list: by unit (gates, flops, saving mW)\n")
        for unit, (count, bits, saving) in sorted(by_unit.items()):
            out.write(f"  {unit:24s} {count:5d} {bits:6d} {saving / 1000:7.2f}\n")
        out.write("gating_list: groups (name, bits, share of cycles open, power now uW, saving uW)\n")
        for label, chunk, opened, before, saving in groups:
            out.write(f"  {label} {len(chunk)} {opened:.4f} {before:.1f} {saving:.1f}\n")
    with open(args.report) as handle:
        lines = handle.read().splitlines()
    end = next(number for number, line in enumerate(lines) if line.startswith("gating_list: groups"))
    print("\n".join(lines[:end]))

if __name__ == "__main__":
    main()
