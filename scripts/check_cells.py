#!/usr/bin/env python3
# Threshold mix and register fanout

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SHARE = 0.32
REGISTER_LOADS = 24
WORST_LISTED = 10
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP",)}
REGISTER_NAME = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class Unreadable(Exception):
    pass


def log(message):
    print(f"cells: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Kit abstracts and Liberty

def read_lef(paths):
    """Class and pin directions of every cell and macro."""
    cells = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        macro, pin = None, None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": (), "pins": {}}
            elif macro and words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = tuple(words[1:])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not cells:
        raise Unreadable("no cell read from the LEF files")
    return cells


def read_registers(paths):
    """Flip-flops and latches of the sequential Liberty files, with their output pins. Clock gates are left out."""
    registers = {}
    for path in paths:
        try:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        cells = re.split(r"^\s*cell\s*\(", text, flags=re.MULTILINE)[1:]
        if not cells:
            raise Unreadable(f"no cell in {path}")
        for body in cells:
            name = body.split(")", 1)[0].strip().strip('"')
            if "clock_gating_integrated_cell" in body:
                continue
            if not re.search(r"^\s*(ff|latch)\s*\(", body, flags=re.MULTILINE):
                continue
            outputs = []
            for pin, pin_body in re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body,
                                            flags=re.MULTILINE | re.DOTALL):
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    outputs.append(pin)
            if not outputs:
                raise Unreadable(f"register {name} in {path} has no output pin")
            registers[name] = outputs
    if not registers:
        raise Unreadable("no register read from the Liberty files")
    return registers


# DEF

def read_def(path):
    """Components with their masters, port directions, and the connections of every signal net."""
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    net_name = None
    connecting = False
    seen = set()
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # One component a statement
            if section == "COMPONENTS":
                statement += words
                if statement[-1] == ";":
                    if statement[0] != "-" or len(statement) < 3:
                        raise Unreadable(f"component not understood: {' '.join(statement[:6])}")
                    components[unescape(statement[1])] = statement[2]
                    statement = []

            # Ports, with direction
            elif section == "PINS":
                statement += words
                if statement[-1] == ";":
                    if statement[0] != "-":
                        raise Unreadable(f"pin not understood: {' '.join(statement[:6])}")
                    direction = "INPUT"
                    if "DIRECTION" in statement:
                        direction = statement[statement.index("DIRECTION") + 1]
                    ports[unescape(statement[1])] = direction
                    statement = []

            # Connections come first in a net, ahead of its routing
            elif section == "NETS":
                if words[0] == "-":
                    net_name = unescape(words[1])
                    nets[net_name] = []
                    connecting = True
                    words = words[2:]
                if connecting:
                    position = 0
                    while position < len(words):
                        word = words[position]
                        if word in ("+", ";"):
                            connecting = False
                            break
                        if word != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                            raise Unreadable(f"net {net_name}: connection not understood near "
                                             f"'{' '.join(words[position:position + 4])}'")
                        nets[net_name].append((unescape(words[position + 1]), unescape(words[position + 2])))
                        position += 4
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise Unreadable(f"{path} has no {needed} section")
    if section is not None:
        raise Unreadable(f"{path} ends inside its {section} section")
    return components, ports, nets


# Checks

def threshold_mix(components, cells):
    """Share of SLVT among the standard cells. Fill, decap and tap cells and the macros are not counted."""
    counts = Counter()
    excluded = Counter()
    for master in components.values():
        cell = cells.get(master)
        if cell is None:
            raise Unreadable(f"master {master} is in no LEF")
        if cell["class"][:1] == ("BLOCK",):
            excluded["macro"] += 1
            continue
        if cell["class"][:2] in PHYSICAL_CLASSES or cell["class"][:1] in PHYSICAL_CLASSES:
            kind = "tap" if "WELLTAP" in cell["class"] else "decap" if master.startswith("DECAP") else "fill"
            excluded[kind] += 1
            continue
        found = VT_SUFFIX.search(master)
        if not found:
            raise Unreadable(f"standard cell master {master} has no threshold suffix")
        counts[found.group(1)] += 1
    return counts, excluded


def register_fanout(components, ports, nets, cells, registers):
    """Loads on every register output net: each other cell pin and each output port counts once."""
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    fanouts = []
    for instance, master in components.items():
        if master not in registers:
            if REGISTER_NAME.match(master) and cells.get(master, {}).get("class", ())[:1] == ("CORE",):
                raise Unreadable(f"{instance} is a {master}, which no sequential Liberty describes")
            continue
        for pin in registers[master]:
            net = pin_net.get((instance, pin))
            if net is None:
                fanouts.append((0, instance, pin, None))
                continue
            loads = 0
            for other, other_pin in nets[net]:
                if (other, other_pin) == (instance, pin):
                    continue
                if other == "PIN":
                    if ports.get(other_pin, "INPUT") == "OUTPUT":
                        loads += 1
                    continue
                other_master = components.get(other)
                if other_master is None:
                    raise Unreadable(f"net {net} names {other}, which is no component")
                direction = cells[other_master]["pins"].get(other_pin)
                if direction is None:
                    raise Unreadable(f"net {net} names pin {other_pin} of {other_master}, which its LEF lacks")
                if direction != "OUTPUT":
                    loads += 1
            fanouts.append((loads, instance, pin, net))
    return sorted(fanouts, key=lambda entry: (-entry[0], entry[1]))


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share and the register fanout of a placed layout")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's cells and macros)")
    parser.add_argument("--liberty", nargs="+", help="sequential Liberty files (default: the kit's, slow corner)")
    args = parser.parse_args()
    try:
        return run(args)
    except Unreadable as error:
        print(f"cells: {error}")
        print("CELLS FAIL: the check could not run")
        return 2


def run(args):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    lefs = args.lef or (sorted(glob.glob(str(platform / "lef" / "asap7sc7p5t_28_*_1x_*.lef"))) +
                        sorted(glob.glob(str(platform / "lef" / "fakeram*.lef"))))
    liberty = args.liberty or sorted(glob.glob(str(platform / "lib" / "NLDM" / "asap7sc7p5t_SEQ_*VT_SS_*.lib*")))
    log(f"reading {len(lefs)} LEF and {len(liberty)} Liberty files")
    if not lefs or not liberty:
        raise Unreadable(f"no LEF or Liberty found under {platform}")
    cells = read_lef(lefs)
    registers = read_registers(liberty)
    log(f"reading {args.def_path}")
    components, ports, nets = read_def(args.def_path)
    log(f"{len(components)} components, {len(ports)} ports, {len(nets)} nets")
    failures = 0

    # Threshold mix
    counts, excluded = threshold_mix(components, cells)
    total = sum(counts.values())
    if total == 0:
        raise Unreadable("no standard cell found")
    share = counts["SL"] / total
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) or "nothing"
    log(f"standard cells {total} (left out: {left_out})")
    log(f"LVT {counts['L']} ({100 * counts['L'] / total:.1f}%), RVT {counts['R']} ({100 * counts['R'] / total:.1f}%), "
        f"SLVT {counts['SL']} ({100 * share:.1f}%)")
    if share > SLVT_SHARE:
        failures += 1
        log(f"FAIL: SLVT share {100 * share:.1f}% is above {100 * SLVT_SHARE:.0f}%")
    else:
        log(f"pass: SLVT share {100 * share:.1f}% is at most {100 * SLVT_SHARE:.0f}%")

    # Register fanout
    fanouts = register_fanout(components, ports, nets, cells, registers)
    if not fanouts:
        raise Unreadable("no register found")
    over = [entry for entry in fanouts if entry[0] > REGISTER_LOADS]
    unconnected = sum(1 for entry in fanouts if entry[3] is None)
    log(f"{len(fanouts)} register outputs, {unconnected} unconnected, most loads {fanouts[0][0]}")
    for loads, instance, pin, net in fanouts[:WORST_LISTED]:
        log(f"  {loads:4d} loads  {instance}/{pin}  net {net}")
    if over:
        failures += 1
        log(f"FAIL: {len(over)} register outputs drive more than {REGISTER_LOADS} loads")
    else:
        log(f"pass: no register output drives more than {REGISTER_LOADS} loads")

    if failures:
        print(f"CELLS FAIL: {failures} of 2 checks failed")
        return 1
    print(f"CELLS PASS: SLVT {100 * share:.1f}% of {total} cells, register fanout at most {fanouts[0][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
