#!/usr/bin/env python3
"""Group the endpoints of a setup report by unit and path class, for the budget of a faster clock.

    setup_budget.py REPORT [--worst N] [--skew-limit PS]

REPORT comes from flow/fast/budget.tcl: one path an endpoint, with the clock paths expanded and the input pins
shown, in ps. Each path is split into its launch clock, clock to output, cell and wire delay of the data path, and
capture clock, and set in a class. A path whose capture clock, net of the reconvergence credit, arrives more than
PS before its launch clock is put in the skew class whatever its data path. Names without a unit are the port
registers at the top.
"""

import argparse
import collections
import re
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
PIN = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
LABEL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock \S+ \(\w+ edge\)|clock reconvergence pessimism|"
                   r"clock uncertainty|library setup time|output external delay|input external delay|max_delay|"
                   r"clock source latency|clock network delay \(propagated\))")
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")

CLASSES = [
    "tap broadcast",
    "multiplier to adder tree",
    "equalizer to interpolator",
    "interpolator and recombiner",
    "update loop",
    "port registers",
    "clock skew or early capture",
    "other",
]


def log(message):
    print(f"setup_budget: {message}", file=sys.stderr)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name):
    base = re.sub(r"\$_.*$", "", name)
    return base.split(".")[0] if "." in base else "port"


def period_of(path):
    return path["edges"][-1] - path["edges"][0] if len(path["edges"]) > 1 else 0.0


def parse(report):
    paths = []
    current = None
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            found = START.match(line)
            if found:
                current = {"start": found.group(1), "phase": "launch", "pins": [], "edges": [], "labels": {},
                           "launch": None, "capture": None, "cell": 0.0, "wire": 0.0, "clock_to_q": 0.0}
                paths.append(current)
                continue
            if current is None:
                continue
            found = END.match(line)
            if found:
                current["end"] = found.group(1)
                continue
            found = ARRIVAL.match(line)
            if found and current["phase"] != "capture":
                current["arrival"] = float(found.group(1))
                current["phase"] = "capture"
                continue
            found = SLACK.match(line)
            if found:
                current["slack"] = float(found.group(1))
                current = None
                continue
            found = LABEL.match(line)
            if found:
                delay, time, label = float(found.group(1)), float(found.group(2)), found.group(3)
                if label.startswith("clock ") and label.endswith("edge)"):
                    current["edges"].append(time)
                elif label == "input external delay":
                    current["launch"] = time
                    current["phase"] = "data"
                elif label == "output external delay":
                    current["capture"] = current["edges"][-1] if current["edges"] else 0.0
                current["labels"][label] = delay
                continue
            found = PIN.match(line)
            if not found:
                continue
            delay, time, pin = float(found.group(1)), float(found.group(2)), found.group(3)
            name = instance(pin)
            if current["phase"] == "launch":
                if name == current["start"] or pin == current["start"]:
                    current["launch"] = time
                    current["phase"] = "data"
                    current["last"] = name
                continue
            if current["phase"] == "data":
                current["end_cell"] = found.group(4)
                if name == current.get("last"):
                    if current["launch"] is not None and current["pins"] == []:
                        current["clock_to_q"] = delay
                    else:
                        current["cell"] += delay
                else:
                    current["wire"] += delay
                current["pins"].append(pin)
                current["last"] = name
                continue
            if name == current.get("end") or pin == current.get("end"):
                current["capture"] = time
    complete = [path for path in paths if "slack" in path and "end" in path]
    if len(complete) != len(paths):
        sys.exit(f"setup_budget: {len(paths) - len(complete)} paths of {report} not read to their slack")
    return complete


def classify(path, skew_limit):
    start, end = path["start"], path["end"]
    start_unit, end_unit = unit(start), unit(end)
    if path["skew"] is not None and path["skew"] < -skew_limit:
        return "clock skew or early capture"
    if start_unit == "port" or end_unit == "port":
        return "port registers"
    if start_unit.startswith("u_equalizer") and end_unit.startswith("u_equalizer"):
        if re.search(r"\.broadcast_", start) and re.search(r"_product", end):
            return "tap broadcast"
        if re.search(r"_product|active_|shadow_", start):
            return "multiplier to adder tree"
        return "multiplier to adder tree" if re.search(r"sum_|out_", end) else "other"
    if start_unit.startswith("u_equalizer") and end_unit.startswith("u_interpolator"):
        return "equalizer to interpolator"
    if start_unit.startswith(("u_interpolator", "u_recombiner")) or end_unit.startswith(("u_interpolator", "u_recombiner")):
        return "interpolator and recombiner"
    if "u_engine" in (start_unit, end_unit) or "u_tap_store" in (start_unit, end_unit):
        return "update loop"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--skew-limit", type=float, default=15.0)
    args = parser.parse_args()

    paths = parse(args.report)
    if not paths:
        sys.exit(f"setup_budget: no path read from {args.report}")
    log(f"{len(paths)} endpoints read from {args.report}")
    for path in paths:
        period = period_of(path)
        credit = path["labels"].get("clock reconvergence pessimism", 0.0)
        if path["launch"] is None or path["capture"] is None:
            path["skew"] = None
        else:
            path["skew"] = path["capture"] - period - path["launch"] + credit
        path["class"] = classify(path, args.skew_limit)

    by_class = collections.defaultdict(list)
    by_unit = collections.Counter()
    for path in paths:
        by_class[path["class"]].append(path)
        by_unit[unit(path["end"])] += 1

    print("Endpoints below the bar by unit of the endpoint")
    print()
    for name, count in by_unit.most_common():
        print(f"  {name:24s} {count:6d}")
    print()
    print("Endpoints below the bar by path class")
    print()
    print(f"  {'class':30s} {'count':>6s} {'worst':>8s} {'negative':>9s} {'sum below 0':>12s} {'RVT capture':>12s}")
    for name in CLASSES:
        group = by_class.get(name, [])
        if not group:
            print(f"  {name:30s} {0:6d}")
            continue
        worst = min(path["slack"] for path in group)
        negative = [path for path in group if path["slack"] < 0]
        total = sum(path["slack"] for path in negative)
        regular = sum(1 for path in group if path.get("end_cell", "").endswith("_R"))
        print(f"  {name:30s} {len(group):6d} {worst:8.1f} {len(negative):9d} {total:12.1f} {regular:12d}")
    print()
    print("Worst paths of each class (ps): launch and capture clock, clock to output, cells and wires of the data path")
    for name in CLASSES:
        group = sorted(by_class.get(name, []), key=lambda path: path["slack"])
        if not group:
            continue
        print()
        print(f"  {name}")
        for path in group[:args.worst]:
            skew = "n/a" if path["skew"] is None else f"{path['skew']:+.1f}"
            launch = "n/a" if path["launch"] is None else f"{path['launch']:.1f}"
            capture = "n/a" if path["capture"] is None else f"{path['capture'] - period_of(path):.1f}"
            print(f"    {path['slack']:+7.1f}  {path['start']} -> {path['end']}")
            setup = -path["labels"].get("library setup time", 0.0)
            print(f"             launch {launch}, capture {capture}, skew net of credit {skew}, clock to output "
                  f"{path['clock_to_q']:.1f}, cells {path['cell']:.1f}, wires {path['wire']:.1f}, "
                  f"{len(path['pins']) // 2} stages, setup {setup:.1f} at {path.get('end_cell', 'n/a')}")


if __name__ == "__main__":
    main()
