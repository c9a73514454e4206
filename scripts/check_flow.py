#!/usr/bin/env python3
# Flow result check
import argparse
import re
import sys

LIMITS = {
    "macro_faults": 0,
    "placement_faults": 0,
    "supply_faults": 0,
    "unrouted_nets": 0,
    "router_violations": 0,
}
SLACK = re.compile(r"^(setup|hold)_slack_\w+_ps$")


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_log(path):
    figures = {}
    faults = []
    finished = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "check":
                if words[1] == "done":
                    finished = True
                    continue
                if len(words) != 3:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                figures[words[1]] = float(words[2])
            elif words and words[0] == "fault":
                faults.append(" ".join(words[1:]))
    if not finished:
        raise ValueError(f"{path}: the check script did not finish")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    # Collect figures from every mode's run
    figures = {}
    faults = []
    try:
        pending = read_pending(args.pending)
        for path in args.logs:
            print(f"check_flow: reading {path}")
            run_figures, run_faults = read_log(path)
            figures.update(run_figures)
            faults.extend(run_faults)
    except (OSError, ValueError) as error:
        print(f"check_flow: FAIL: {error}")
        return 1

    # Require every figure
    missing = [name for name in LIMITS if name not in figures]
    if missing or not any(SLACK.match(name) for name in figures):
        print(f"check_flow: FAIL: figures missing: {', '.join(missing) or 'slack'}")
        return 1

    # Compare with the limits and the pending list
    failed = 0
    for name, value in sorted(figures.items()):
        limit_broken = (name in LIMITS and value > LIMITS[name]) or (SLACK.match(name) and value < 0)
        key = f"flow_{name}"
        if not limit_broken:
            verdict = "ok"
        elif key in pending:
            verdict = f"pending ({key})"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"check_flow: {name} = {value:g}  {verdict}")
    for fault in faults:
        print(f"check_flow: fault {fault}")

    print(f"check_flow: {len(figures) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
