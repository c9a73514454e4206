#!/usr/bin/env python3
"""Clock arrival spread table"""

import argparse
import sys

GROUP_FIELDS = ["name", "registers", "min", "mean", "max", "spread", "leaf_buffers", "clock_gates", "levels"]
LEAF_FIELD_COUNT = 11


def fail(message):
    print(f"clock_spread: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")

    groups = []
    leaves = {}
    layout = None
    declared = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "layout" and len(fields) == 2:
                layout = fields[1]
            elif kind == "registers" and len(fields) == 2:
                int(fields[1])
            elif kind == "group" and len(fields) == len(GROUP_FIELDS) + 1:
                group = dict(zip(GROUP_FIELDS, fields[1:]))
                for key in ("registers", "leaf_buffers", "clock_gates"):
                    group[key] = int(group[key])
                for key in ("min", "mean", "max", "spread"):
                    group[key] = float(group[key])
                groups.append(group)
            elif kind == "leaf" and len(fields) == LEAF_FIELD_COUNT:
                leaves.setdefault(fields[1], 0)
                leaves[fields[1]] += int(fields[5])
                float(fields[6]), float(fields[8])
            elif kind == "end" and len(fields) == 2:
                declared = int(fields[1].split()[0])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line}")

    # Check that the report is whole
    if declared is None:
        fail(f"{path} has no end line, so it was cut short")
    if layout is None:
        fail(f"{path} names no layout")
    if len(groups) != declared or not groups:
        fail(f"{path} holds {len(groups)} groups but declares {declared}")
    for group in groups:
        if group["registers"] < 1:
            fail(f"group {group['name']} has no registers")
        if leaves.get(group["name"]) != group["registers"]:
            fail(f"group {group['name']} has {group['registers']} registers but its leaves hold {leaves.get(group['name'], 0)}")
        if not group["min"] <= group["mean"] <= group["max"]:
            fail(f"group {group['name']} has its mean outside its range")
    return layout, groups


def main():
    parser = argparse.ArgumentParser(description="Print the clock arrival spread of each register group.")
    parser.add_argument("report", help="group report of the clock spread script")
    arguments = parser.parse_args()

    layout, groups = read_report(arguments.report)
    print(f"clock_spread: {len(groups)} groups of {layout}")
    header = f"{'Group':<37}{'Regs':>6}{'Min':>8}{'Mean':>8}{'Max':>8}{'Spread':>8}{'Leaves':>8}{'Gates':>7}  Levels"
    print(header)
    print("-" * len(header))
    for group in groups:
        print(f"{group['name']:<37}{group['registers']:>6}{group['min']:>8.1f}{group['mean']:>8.1f}{group['max']:>8.1f}"
              f"{group['spread']:>8.1f}{group['leaf_buffers']:>8}{group['clock_gates']:>7}  {group['levels']}")
    widest = max(groups, key=lambda group: group["spread"])
    print(f"clock_spread: widest spread {widest['spread']:.1f} ps in {widest['name']}")


if __name__ == "__main__":
    main()
