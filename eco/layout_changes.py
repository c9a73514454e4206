#!/usr/bin/env python3
# Layout changes of an ECO

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def log(message):
    print(f"layout_changes: {message}", flush=True)


def read_def(path):
    """Placed components as name: (master, place), and the routing of every signal net as text."""
    components = {}
    routes = {}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if section and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise ValueError(f"{path}: {section} statement not understood: {' '.join(statement[:6])}")
        name = statement[1]
        if section == "COMPONENTS":
            place = ()
            if "(" in statement:
                start = statement.index("(")
                place = tuple(statement[start - 1:start + 5])
            components[name] = (statement[2], place)
        else:
            wiring = statement.index("+") if "+" in statement else len(statement)
            routes[name] = " ".join(statement[wiring:])
        statement = []
    if not components or not routes:
        raise ValueError(f"{path} has no components or no nets")
    return components, routes


def main():
    parser = argparse.ArgumentParser(description="Count the cells and nets that an ECO changed in a layout")
    parser.add_argument("--start", type=Path, required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", type=Path, required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--report", type=Path, help="file to write the figures to")
    parser.add_argument("--renamed", type=Path, help="file of cells that the ECO renamed, one 'old new' pair a line")
    args = parser.parse_args()
    try:
        log(f"reading {args.start} and {args.final}")
        start_cells, start_routes = read_def(args.start)
        final_cells, final_routes = read_def(args.final)
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1

    # Follow the cells that the ECO renamed, each of which must keep its master and place
    renamed = 0
    if args.renamed:
        for line in args.renamed.read_text().splitlines():
            if not line.strip():
                continue
            old, new = line.split()
            if old not in start_cells or new not in final_cells or new in start_cells or old in final_cells:
                log(f"FAIL: {old} renamed {new} is not one cell of the start under a new name")
                return 1
            start_cells[new] = start_cells.pop(old)
            renamed += 1

    # Compare the cells, fillers apart
    figures = Counter()
    kinds = Counter()
    moved = []
    for name, (master, place) in final_cells.items():
        physical = "fill" if PHYSICAL.match(master) else "logic"
        if name not in start_cells:
            figures[f"{physical}_added"] += 1
            if physical == "logic":
                kinds[VT_SUFFIX.sub("", master)] += 1
            continue
        start_master, start_place = start_cells[name]
        if start_place != place:
            figures[f"{physical}_moved"] += 1
            if physical == "logic":
                moved.append(name)
        elif start_master != master:
            figures[f"{physical}_resized"] += 1
    for name, (master, _) in start_cells.items():
        if name not in final_cells:
            figures[f"{'fill' if PHYSICAL.match(master) else 'logic'}_removed"] += 1

    # Compare the wiring of the nets that both layouts hold
    rerouted = sum(1 for name, route in final_routes.items() if name in start_routes and start_routes[name] != route)
    added_nets = sum(1 for name in final_routes if name not in start_routes)
    removed_nets = sum(1 for name in start_routes if name not in final_routes)

    lines = [
        f"Cells added {figures['logic_added']}, removed {figures['logic_removed']}, moved {figures['logic_moved']}, "
        f"resized {figures['logic_resized']}" + (f", renamed {renamed}" if args.renamed else ""),
        f"Fill, decap and tap cells added {figures['fill_added']}, removed {figures['fill_removed']}, "
        f"moved {figures['fill_moved']}",
        f"Nets added {added_nets}, removed {removed_nets}, with other wiring {rerouted}",
        "Cells added by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
    ]
    for line in lines:
        log(line)
    if args.report:
        args.report.write_text(f"Changes of {args.final} against {args.start}\n\n" + "".join(f"{line}\n" for line in lines))
    if figures["logic_moved"] or figures["logic_removed"] or figures["logic_resized"]:
        for name in moved[:10]:
            log(f"  moved: {name}")
        log("FAIL: the ECO moved, removed or resized cells of the start layout")
        return 1
    log("pass: no cell of the start layout moved, went or changed size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
