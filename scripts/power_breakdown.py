#!/usr/bin/env python3
"""Power breakdown of a routed layout."""

import argparse
import collections
import json
import math
import re
import sys
import tomllib

COLUMNS = ["instance", "master", "group", "internal_w", "switching_w", "leakage_w", "total_w"]
TOOL_GROUPS = ["clock", "sequential", "combinational", "macro", "physical"]
KINDS = ["internal", "switching", "leakage", "total"]
MASTER = re.compile(r"^(?P<function>[A-Za-z0-9]+?)(?P<drive>x\w+)?_ASAP7_75t_(?P<vt>SL|L|R)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUP_ORDER = [
    "clock-tree buffers",
    "clock gates",
    "scan flops",
    "other registers",
    "hold buffers",
    "repair buffers",
    "inverters",
    "other logic",
    "SRAMs",
    "fill and taps",
]


def log(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def fail(message):
    log(message)
    sys.exit(1)


def read_table(path):
    """Rows of the per-instance table, with powers in watts."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            name, master, group = fields[:3]
            if group not in TOOL_GROUPS:
                fail(f"{path}:{number}: unknown group {group}")
            try:
                powers = [float(field) for field in fields[3:]]
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
            # Liberty's internal energy may dip below zero on a quiet cell, so only switching and leakage must not
            if not all(math.isfinite(power) for power in powers) or min(powers[1], powers[2]) < 0:
                fail(f"{path}:{number}: a power is not finite, or a switching or leakage power is negative")
            if abs(sum(powers[:3]) - powers[3]) > 1e-6 * max(powers[3], 1e-12):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append({"instance": name, "master": master, "group": group, "power": powers})
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


def classify(row):
    """The finer group of an instance, and the scan flop's drive and threshold where it is one."""
    master = row["master"]
    leaf = row["instance"].rsplit(".", 1)[-1]
    found = MASTER.match(master)
    function = found.group("function") if found else master
    if row["group"] == "macro":
        return "SRAMs", None
    if row["group"] == "physical":
        return "fill and taps", None
    if function == "ICG":
        return "clock gates", None
    if row["group"] == "clock":
        return "clock-tree buffers", None
    if function.startswith("SDF"):
        if not found:
            fail(f"scan flop {row['instance']} has an unknown master {master}")
        return "scan flops", (function + (found.group("drive") or ""), VT_NAMES[found.group("vt")])
    if row["group"] == "sequential":
        return "other registers", None
    if leaf.startswith("hold"):
        return "hold buffers", None
    if function.startswith("BUF") or function.startswith("HB"):
        return "repair buffers", None
    if function.startswith("INV") or function.startswith("CKINV"):
        return "inverters", None
    return "other logic", None


def add(sums, key, powers):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, power in enumerate(powers):
        entry[index + 1] += power


def line(label, entry, extra=""):
    count, *powers = entry
    figures = " ".join(f"{power * 1e3:10.3f}" for power in powers)
    return f"{label:34s} {count:7d} {figures}{extra}"


def read_signoff(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    figures = report.get("figures", {})
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_macro_estimates(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        fail(f"{path}: no [power.macro_mw] table")
    return estimates


def main():
    parser = argparse.ArgumentParser(description="Power of a routed layout by group and kind, in mW.")
    parser.add_argument("table", help="per-instance table of the power report")
    parser.add_argument("--signoff", help="sign-off report.json whose power figures are set beside")
    parser.add_argument("--limits", help="limits file whose [power.macro_mw] sign-off adds to the macros")
    arguments = parser.parse_args()

    # Read the table and group it
    rows = read_table(arguments.table)
    log(f"read {len(rows)} instances from {arguments.table}")
    fine = {}
    flops = {}
    tool = {}
    macros = collections.Counter()
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for row in rows:
        group, flop = classify(row)
        add(fine, group, row["power"])
        add(tool, row["group"], row["power"])
        if flop:
            add(flops, flop, row["power"])
        if row["group"] == "macro":
            macros[row["master"]] += 1
        total[0] += 1
        for index, power in enumerate(row["power"]):
            total[index + 1] += power
    if arguments.limits and not macros:
        fail(f"{arguments.table}: no macro rows to set the estimates of {arguments.limits} against")

    # Print the finer groups
    heading = f"{'group':34s} {'cells':>7s} " + " ".join(f"{kind:>10s}" for kind in KINDS)
    print(f"Power by group and kind, mW ({arguments.table})")
    print(heading)
    for group in GROUP_ORDER:
        if group not in fine:
            continue
        print(line(group, fine[group]))
        if group == "scan flops":
            for key in sorted(flops):
                print(line(f"  {key[0]} {key[1]}", flops[key]))
    print(line("total", total))

    # Print the timer's own groups, beside sign-off's where given
    signoff = read_signoff(arguments.signoff) if arguments.signoff else None
    estimates = read_macro_estimates(arguments.limits) if arguments.limits else None
    estimate_mw = 0.0
    if signoff:
        estimate_mw = signoff["power_mw"] - (signoff["internal_power_mw"] + signoff["switching_power_mw"]
                                             + signoff["leakage_power_mw"])
    print()
    print(f"{'report_power group':34s} {'cells':>7s} " + " ".join(f"{kind:>10s}" for kind in KINDS)
          + ("   sign-off, Liberty part" if signoff else ""))
    for group in TOOL_GROUPS:
        if group not in tool:
            continue
        extra = ""
        if signoff and group != "physical":
            figure = signoff[f"{group}_power_mw"] - (estimate_mw if group == "macro" else 0.0)
            extra = f" {figure:10.3f}"
        print(line(group, tool[group], extra))
    liberty_mw = total[4] * 1e3
    print(line("total", total, f" {signoff['power_mw'] - estimate_mw:10.3f}" if signoff else ""))

    # Set the total beside sign-off's
    if signoff:
        print()
        print(f"Liberty power {liberty_mw:.2f} mW + macro estimates {estimate_mw:.2f} mW = "
              f"{liberty_mw + estimate_mw:.2f} mW, sign-off power_mw {signoff['power_mw']:.2f} mW "
              f"({liberty_mw + estimate_mw - signoff['power_mw']:+.2f} mW)")
        if estimates:
            unknown = sorted(master for master in macros if master not in estimates)
            if unknown:
                fail(f"{arguments.limits}: no macro estimate for {', '.join(unknown)}")
            counted = sum(count * estimates[master] for master, count in macros.items())
            parts = ", ".join(f"{count} x {master} at {estimates[master]} mW" for master, count in sorted(macros.items()))
            print(f"The {estimate_mw:.2f} mW is sign-off's own macro estimate from [power.macro_mw] ({parts} = "
                  f"{counted:.2f} mW), added on top of the SRAMs' Liberty clock-pin energy.")
        else:
            print(f"The {estimate_mw:.2f} mW is sign-off's macro estimate, added on top of the SRAMs' Liberty power.")


if __name__ == "__main__":
    main()
