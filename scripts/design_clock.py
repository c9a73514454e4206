#!/usr/bin/env python3
"""Write a design description with another clock period and flow.

    design_clock.py IN OUT --clock NAME=NS [--config FILE] [--sdc FILE ..]
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--clock", required=True, help="clock port and its period in ns, as NAME=NS")
    parser.add_argument("--config", help="flow settings file")
    parser.add_argument("--sdc", nargs="+", help="constraints of the flow's description")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    port, _, period = args.clock.partition("=")
    try:
        period_ns = float(period)
    except ValueError:
        sys.exit(f"design_clock: {args.clock} is not NAME=NS")
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"design_clock: {args.source} has {len(clocks)} clocks on port {port}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    # Set the flow's own files
    if args.config or args.sdc:
        flow = design.get("flow")
        if flow is None:
            sys.exit(f"design_clock: {args.source} has no flow entry")
        if args.config:
            flow["config"] = args.config
        if args.sdc:
            flow["sdc"] = args.sdc

    with open(args.output, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"design_clock: {args.output}: {port} at {period_ns} ns")


if __name__ == "__main__":
    main()
