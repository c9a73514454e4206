#!/usr/bin/env python3
"""Worst paths of a sign-off run, for the run records.

    worst_paths.py SIGNOFF_DIR [--count N]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt under SIGNOFF_DIR and prints, for each report, the N worst paths
of the core clock (and of any other group, in mode shift) with startpoint, endpoint, slack, data delay, clock skew,
logic depth and the cell types that carry most of the delay, as a reStructuredText table.
"""

import argparse
import collections
import os
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CELL_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+){0,4}?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time")
EDGE = re.compile(r"^\s*(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)")


def log(message):
    print(f"worst_paths: {message}", file=sys.stderr)


def parse_paths(report):
    """Split a report into paths, each with its cells, the clock pin arrivals and the slack."""
    paths = []
    current = None
    with open(report) as handle:
        for line in handle:
            found = PATH_START.match(line)
            if found:
                current = {"start": found.group(1), "cells": [], "launch": None, "capture": None, "edges": []}
                paths.append(current)
                continue
            if current is None:
                continue
            found = PATH_END.match(line)
            if found:
                current["end"] = found.group(1)
                continue
            found = EDGE.match(line)
            if found:
                current["edges"].append(float(found.group(1)))
                continue
            found = CELL_LINE.match(line)
            if found:
                delay, time, pin, cell = float(found.group(1)), float(found.group(2)), found.group(3), found.group(4)
                is_clock_pin = re.search(r"/(CLK|clk)$", pin) is not None
                if "arrival" in current:
                    if is_clock_pin:
                        current["capture"] = time
                elif is_clock_pin:
                    current["launch"] = time
                    current["cells"] = []
                elif cell == "in":
                    current["launch"] = time
                    current["cells"] = []
                else:
                    current["cells"].append((cell, delay))
                continue
            found = ARRIVAL.match(line)
            if found and "arrival" not in current:
                current["arrival"] = float(found.group(1))
                continue
            found = SLACK.match(line)
            if found:
                current["slack"] = float(found.group(1))
    return [path for path in paths if "slack" in path]


def describe(path, scale):
    launch = path["launch"] if path["launch"] is not None else 0.0
    capture = path["capture"]
    period = path["edges"][1] - path["edges"][0] if len(path["edges"]) > 1 else 0.0
    data = path.get("arrival", launch) - launch
    skew = "" if capture is None or path["launch"] is None else f"{(capture - period - launch) * scale:+.1f}"
    by_type = collections.Counter()
    for cell, delay in path["cells"]:
        kind = re.sub(r"x\d.*$|_ASAP7.*$", "", cell)
        by_type[kind] += delay
    top = ", ".join(f"{kind} {value * scale:.0f}" for kind, value in by_type.most_common(3))
    return {
        "start": path["start"], "end": path.get("end", "?"), "slack": f"{path['slack'] * scale:+.1f}",
        "data": f"{data * scale:.0f}", "skew": skew, "depth": str(len(path["cells"])), "top": top,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_dir")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    timing = os.path.join(args.signoff_dir, "timing")
    if not os.path.isdir(timing):
        sys.exit(f"worst_paths: no timing folder in {args.signoff_dir}")
    rows = []
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for kind in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, f"{kind}.rpt")
                if not os.path.isfile(report):
                    sys.exit(f"worst_paths: missing {report}")
                paths = parse_paths(report)
                if not paths:
                    sys.exit(f"worst_paths: no path read from {report}")
                log(f"{mode} {corner} {kind}: {len(paths)} paths")
                paths.sort(key=lambda path: path["slack"])
                for path in paths[:args.count]:
                    rows.append((mode, corner, kind, describe(path, 1000.0)))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Mode", "Corner", "Check", "Startpoint", "Endpoint", "Slack (ps)", "Data (ps)", "Skew (ps)", "Cells",
              "Most delay in (ps)"]
    print("   * - " + "\n     - ".join(header))
    for mode, corner, kind, row in rows:
        values = [mode, corner, kind, f"``{row['start']}``", f"``{row['end']}``", row["slack"], row["data"], row["skew"],
                  row["depth"], row["top"]]
        print("   * - " + "\n     - ".join(values))


if __name__ == "__main__":
    main()
