#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed coypu_rcb layout.

    check_floorplan.py --def LAYOUT.def --config flow/config.mk [--routed] [--kept-outline RELEASE] [--lef FILE ..]

Exits 1 on a miss and 2 on anything that it cannot read. With --routed, utilization is only reported, since its
target holds as placed, and the keep-out needs no routing blockages, which the flow's last step removes once the
wires are in. With --kept-outline, the layout keeps the outline of an earlier release, which was sized for the
target from that release's placed cells; utilization is then reported against the target and not judged, and the
outline, rows, keep-out and pins are held as for any layout.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 0.62
UTILIZATION_BAND = 0.02
KEEPOUT_SIZE = 20.0
KEEPOUT_CENTER = (0.40, 0.55)
SLVT_SHARE = 0.32
SCAN_ENABLE_FANOUT = 64
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.10
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYER = "M9"
SRAM_BANK = "fakeram_256x64"
TAP_STORE = "fakeram7_128x64"
UPDATE_LOG = "fakeram7_256x32"
PIN_SIDES = [
    (re.compile(r"^(sb0_|sb1_|ref_)"), "west"),
    (re.compile(r"^out_"), "east"),
    (re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|ring_in_|ring_out_|scan_)"), "south"),
]
ASYNCHRONOUS_PORTS = {"rst_n", "ring_rst_n"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Unreadable(Exception):
    pass


def log(message):
    print(f"check_floorplan: {message}", flush=True)


# LEF

def read_lef(paths):
    """Cell sizes and classes, site sizes, and the metal layers of each via."""
    cells, sites, vias = {}, {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        block, name, via_layers = None, None, []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                block, name = "macro", words[1]
                cells[name] = {"class": "CORE", "size": None}
            elif words[0] == "SITE" and block is None:
                block, name = "site", words[1]
            elif words[0] == "VIA" and block is None:
                block, name, via_layers = "via", words[1], []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if block == "via":
                    vias[name] = via_layers
                block, name = None, None
            elif block == "macro" and words[0] == "CLASS" and name in cells and "size" in cells[name]:
                cells[name]["class"] = words[1]
            elif block in ("macro", "site") and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if block == "macro":
                    cells[name]["size"] = size
                else:
                    sites[name] = size
            elif block == "via" and words[0] == "LAYER":
                via_layers.append(words[1])
    if not cells or not sites:
        raise Unreadable("the LEF files hold no cells or no site")
    return cells, sites, vias


# DEF

def points(text):
    """Coordinates of '( x y )' groups, with '*' taken from the point before."""
    result = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = result[-1] if result else (0, 0)
        result.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return result


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    layout = {
        "units": None, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
        "special": [], "wires": [], "vias": {}, "connections": defaultdict(list), "pin_nets": {},
    }
    section, statement = None, ""
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                keyword = words[0]
                if keyword == "UNITS":
                    layout["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    box = points(line)
                    layout["die"] = (box[0][0], box[0][1], box[-1][0], box[-1][1])
                elif keyword == "ROW":
                    layout["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count": int(words[7]), "step": int(words[11])})
                elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
                    section = keyword
                elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                                 "PROPERTYDEFINITIONS", "END", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                    if keyword in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                        section = "skip:" + keyword
                else:
                    raise Unreadable(f"{path}:{number}: unexpected line '{line.strip()[:60]}'")
                continue
            if words[0] == "END" and len(words) > 1 and (words[1] == section or section == "skip:" + words[1]):
                section = None
                continue
            if section.startswith("skip:"):
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("-"):
                raise Unreadable(f"{path}:{number}: cannot read '{text[:60]}' in {section}")
            read_statement(layout, section, text, path, number)
    if section is not None or statement:
        raise Unreadable(f"{path}: the file ends inside {section}")
    for key in ("units", "die"):
        if layout[key] is None:
            raise Unreadable(f"{path}: no {key}")
    return layout


def read_statement(layout, section, text, path, number):
    words = text.split()
    if section == "COMPONENTS":
        found = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        layout["components"][words[1]] = {
            "master": words[2],
            "place": (int(found.group(2)), int(found.group(3))) if found else None,
            "orient": found.group(4) if found else None,
        }
    elif section == "PINS":
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        box = None
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            corners = [int(v) for v in layer.groups()[1:]]
            box = (x + min(corners[0], corners[2]), y + min(corners[1], corners[3]),
                   x + max(corners[0], corners[2]), y + max(corners[1], corners[3]))
        layout["pins"][words[1]] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "box": box,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }
        if net:
            layout["connections"][net.group(1)].append(("PIN", words[1]))
    elif section == "BLOCKAGES":
        box = points(text)
        kind = "placement" if words[1] == "PLACEMENT" else words[2]
        layout["blockages"].append((kind, box[0][0], box[0][1], box[1][0], box[1][1]))
    elif section == "VIAS":
        layout["vias"][words[1]] = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", text) + \
            re.findall(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
    elif section == "SPECIALNETS":
        read_routing(layout["special"], words[1], text, special=True)
    elif section == "NETS":
        name = words[1]
        head = text.split("+", 1)[0]
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if component == "PIN":
                continue
            layout["connections"][name].append((component, pin))
            layout["pin_nets"][(component, pin)] = name
        read_routing(layout["wires"], name, text, special=False)


def read_routing(shapes, net, text, special):
    """Wire segments and vias of a net as (net, layer or via, x1, y1, x2, y2, half width)."""
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\s+NEW\s+", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        half = int(words[1]) // 2 if special and len(words) > 1 and words[1].isdigit() else 0
        body = re.sub(r"\+\s+(SHAPE|STYLE|MASK)\s+\S+", " ", part.split(";")[0])
        body = re.sub(r"\+\s+(USE|WEIGHT|SOURCE|PROPERTY)\b.*", " ", body)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
        if rect:
            last = points(body[:rect.start()])
            dx, dy = (last[-1] if last else (0, 0))
            x1, y1, x2, y2 = (int(v) for v in rect.groups())
            shapes.append((net, layer, dx + x1, dy + y1, dx + x2, dy + y2, 0))
            continue
        tokens = re.findall(r"\([^)]*\)|\S+", body[len(layer):])
        previous = None
        for token in tokens:
            if token.startswith("("):
                point = points(token if previous is None else f"( {previous[0]} {previous[1]} ) {token}")[-1]
                if previous is not None and point != previous:
                    shapes.append((net, layer, min(previous[0], point[0]), min(previous[1], point[1]),
                                   max(previous[0], point[0]), max(previous[1], point[1]), half))
                previous = point
            elif previous is not None and not token.lstrip("-").isdigit() and token != "*":
                shapes.append((net, "via:" + token, previous[0], previous[1], previous[0], previous[1], 0))


# Checks

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, message):
        log(("ok    " if passed else "MISS  ") + message)
        if not passed:
            self.misses += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + round(width * units), y + round(height * units))


def read_config(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for line in lines:
        found = re.match(r"^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    for key in ("DIE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if key not in settings:
            raise Unreadable(f"{path} does not set {key}")
    return settings


def check_settings(report, settings, layout):
    units = layout["units"]
    die = [float(v) for v in settings["DIE_AREA"].split()]
    actual = [v / units for v in layout["die"]]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, actual)),
                 f"die {actual[2] - actual[0]:.2f} x {actual[3] - actual[1]:.2f} um is the DIE_AREA of the settings")
    aspect = (actual[2] - actual[0]) / (actual[3] - actual[1])
    report.check(1.35 <= aspect <= 1.65, f"die aspect ratio {aspect:.2f} is about 1.5, wider west to east")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check(low in SIGNAL_LAYERS and high == "M7", f"signal routing layers {low} to {high} stay within M1 to M7")
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        report.check(settings[key] in SIGNAL_LAYERS, f"{key} {settings[key]} is a signal layer")


def check_utilization(report, layout, cells, sites, routed, kept_outline=None):
    units = layout["units"]
    free = 0.0
    for row in layout["rows"]:
        width, height = sites[row["site"]]
        free += row["count"] * width * height
    used = 0.0
    unplaced = 0
    for name, component in layout["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise Unreadable(f"no LEF for {component['master']} of {name}")
        if cell["class"] == "BLOCK":
            continue
        if component["place"] is None:
            unplaced += 1
        if re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        used += cell["size"][0] * cell["size"][1]
    report.check(unplaced == 0, f"{unplaced} cells unplaced")
    if free <= 0:
        raise Unreadable("the layout has no rows")
    share = used / free
    if routed:
        note = "(routed, not judged) "
    elif kept_outline:
        note = f"(outline of release {kept_outline}, not judged) "
    else:
        note = ""
    report.check(routed or kept_outline or abs(share - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                 note + f"utilization of the free area {100 * share:.1f}% ({used:.0f} of {free:.0f} um2 of rows),"
                 f" target {100 * UTILIZATION_TARGET:.0f} +- {100 * UTILIZATION_BAND:.0f}%")
    return share


def keepout_box(layout):
    units = layout["units"]
    x1, y1, x2, y2 = layout["die"]
    size = KEEPOUT_SIZE * units
    cx = x1 + KEEPOUT_CENTER[0] * (x2 - x1)
    cy = y1 + KEEPOUT_CENTER[1] * (y2 - y1)
    return (round(cx - size / 2), round(cy - size / 2), round(cx + size / 2), round(cy + size / 2))


def via_layers(name, layout, vias):
    return set(layout["vias"].get(name) or vias.get(name) or [])


def check_keepout(report, layout, cells, vias, routed):
    units = layout["units"]
    box = keepout_box(layout)
    inner = (box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1)
    log(f"keep-out {box[0] / units:.3f} {box[1] / units:.3f} {box[2] / units:.3f} {box[3] / units:.3f} um")
    inside = [name for name, c in layout["components"].items()
              if c["place"] is not None and overlaps(component_box(c, cells, units), inner)]
    report.check(not inside, f"keep-out holds no cells ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows = [r for r in layout["rows"]
            if overlaps((r["x"], r["y"], r["x"] + r["count"] * r["step"], r["y"] + 1), inner)]
    report.check(not rows, f"keep-out holds no rows ({len(rows)} found)")
    covered = {kind for kind, *b in layout["blockages"] if b[0] <= box[0] and b[1] <= box[1]
               and b[2] >= box[2] and b[3] >= box[3]}
    report.check("placement" in covered, "keep-out has a placement blockage")
    if not routed:
        report.check(LOW_LAYERS <= covered, f"keep-out has routing blockages on {', '.join(sorted(LOW_LAYERS))}")
    for kind, shapes in (("supply", layout["special"]), ("signal", layout["wires"])):
        low = 0
        for net, layer, x1, y1, x2, y2, half in shapes:
            if not overlaps((x1 - half, y1 - half, x2 + half + 1, y2 + half + 1), inner):
                continue
            names = via_layers(layer[4:], layout, vias) if layer.startswith("via:") else {layer}
            if names & LOW_LAYERS:
                low += 1
        report.check(low == 0, f"keep-out holds no {kind} wires or vias below M5 ({low} found)")


def check_pins(report, layout):
    x1, y1, x2, y2 = layout["die"]
    sides = defaultdict(int)
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(pin["layer"] == SUPPLY_PIN_LAYER, f"supply pin {name} on {pin['layer']}")
            continue
        if pin["box"] is None:
            report.check(False, f"pin {name} is not placed")
            continue
        want = next((side for pattern, side in PIN_SIDES if pattern.match(name)), None)
        if want is None:
            report.check(False, f"pin {name} belongs to no edge")
            continue
        px1, py1, px2, py2 = pin["box"]
        side = "west" if px1 <= x1 else "east" if px2 >= x2 else "south" if py1 <= y1 else \
            "north" if py2 >= y2 else "inside"
        if side != want or pin["layer"] not in SIGNAL_LAYERS:
            report.check(False, f"pin {name} is on the {side} edge on {pin['layer']}, wanted {want} on M1 to M7")
        sides[side] += 1
    report.check(sum(sides.values()) > 0, "pins: " + ", ".join(f"{n} {s}" for s, n in sorted(sides.items())))


def check_macros(report, layout, cells):
    units = layout["units"]
    macros = sorted((c["place"][0], name, c) for name, c in layout["components"].items()
                    if cells.get(c["master"], {}).get("class") == "BLOCK")
    masters = [c["master"] for _, _, c in macros]
    report.check(masters.count(SRAM_BANK) == 8 and masters.count(TAP_STORE) == 1 and masters.count(UPDATE_LOG) == 1,
                 f"{len(macros)} macros: 8 snapshot banks, a tap store and an update log")
    if len(macros) != 10:
        return
    bottoms = {c["place"][1] for _, _, c in macros}
    core_y = min(r["y"] for r in layout["rows"]) if layout["rows"] else layout["die"][1]
    report.check(max(bottoms) - min(bottoms) == 0 and min(bottoms) - layout["die"][1] < 3 * units,
                 "macros stand in one row along the south edge")
    pairs = [macros[i:i + 2] for i in range(0, 10, 2)]
    for index, ((_, west_name, west), (_, east_name, east)) in enumerate(pairs):
        facing = west["orient"] == "FN" and east["orient"] == "N"
        report.check(facing, f"pair {index}: {west['master']} {west['orient']} faces {east['master']} {east['orient']}"
                             " across its pin channel")
    report.check(masters[8:] == [TAP_STORE, UPDATE_LOG], "the tap store and the update log end the row at the east")
    gaps = [(pairs[i + 1][0][2]["place"][0] - component_box(pairs[i][1][2], cells, units)[2], i)
            for i in range(4)]
    widest, after = max(gaps)
    south = [p["box"][0] for name, p in layout["pins"].items()
             if p["box"] is not None and p["box"][1] <= layout["die"][1]]
    start = component_box(pairs[after][1][2], cells, units)[2]
    report.check(bool(south) and all(start <= x <= start + widest for x in south),
                 f"south pins sit in the {widest / units:.1f} um gap of the macro row")


def check_routing_layers(report, layout, vias):
    high = sum(1 for net, layer, *_ in layout["wires"]
               if (layer.startswith("via:") and via_layers(layer[4:], layout, vias) & {"M8", "M9"})
               or layer in ("M8", "M9"))
    report.check(high == 0, f"no signal wires on M8 or M9 ({high} found, {len(layout['wires'])} shapes read)")


def check_threshold_mix(report, layout):
    counts = defaultdict(int)
    for component in layout["components"].values():
        found = re.match(r"^(?!FILLER|DECAP|TAPCELL).*_ASAP7_75t_(L|R|SL)$", component["master"])
        if found:
            counts[found.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report.check(share <= SLVT_SHARE, f"SLVT on {100 * share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']},"
                                      f" SLVT {counts['SL']}), at most {100 * SLVT_SHARE:.0f}%")


def check_scan_enable(report, layout):
    """scan_en reaches every scan flop and clock gate through a tree of buffers."""
    components, connections, pin_nets = layout["components"], layout["connections"], layout["pin_nets"]
    reached, todo, seen, widest = set(), ["scan_en"], set(), 0
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(c, p) for c, p in connections.get(net, []) if c != "PIN" and p not in OUTPUT_PINS]
        widest = max(widest, len(loads))
        for component, pin in loads:
            if PASS_THROUGH.match(components[component]["master"]):
                if (component, "Y") in pin_nets:
                    todo.append(pin_nets[(component, "Y")])
            else:
                reached.add((component, pin))

    # A gate that clocks SRAM pins alone is held closed in shift: its test enable is tied low and scan_en reaches the
    # cell that drives its enable
    def driver(net):
        return next((c for c, p in connections.get(net, []) if c != "PIN" and p in OUTPUT_PINS), None)

    macro_gates, closed = [], []
    for name, c in components.items():
        if not c["master"].startswith("ICG"):
            continue
        loads = [(l, p) for l, p in connections.get(pin_nets.get((name, "GCLK")), []) if l != name]
        if not loads or not all(l != "PIN" and components[l]["master"].startswith("fakeram") for l, _ in loads):
            continue
        macro_gates.append(name)
        test_driver = driver(pin_nets.get((name, "SE")))
        enable_driver = driver(pin_nets.get((name, "ENA")))
        if (test_driver and components[test_driver]["master"].startswith("TIELO") and enable_driver
                and any(c == enable_driver for c, _ in reached)):
            closed.append(name)

    wanted = {(name, "SE") for name, c in components.items()
              if re.match(r"^(SDFH|ICG)", c["master"]) and name not in macro_gates}
    missing = sorted(wanted - reached)
    report.check(not missing, f"scan_en reaches {len(wanted) - len(missing)} of {len(wanted)} scan and clock-gate enables"
                              + (f", not {missing[0][0]}" if missing else ""))
    if macro_gates:
        open_gates = sorted(set(macro_gates) - set(closed))
        report.check(not open_gates, f"scan_en holds {len(closed)} of {len(macro_gates)} SRAM clock gates closed"
                                     + (f", not {open_gates[0]}" if open_gates else ""))
    report.check(widest <= SCAN_ENABLE_FANOUT, f"scan_en tree drives at most {widest} pins a net,"
                                               f" limit {SCAN_ENABLE_FANOUT}")


def check_chains(report, layout):
    components, connections, pin_nets = layout["components"], layout["connections"], layout["pin_nets"]

    def driver(net):
        for component, pin in connections.get(net, []):
            if component == "PIN":
                if layout["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            if pin in OUTPUT_PINS:
                return (component, pin)
        return None

    def source(net, through=PASS_THROUGH, inputs=("A",)):
        for _ in range(200):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found
            master = components[found[0]]["master"]
            if not through.match(master):
                return found
            net = next((pin_nets.get((found[0], p)) for p in inputs if (found[0], p) in pin_nets), None)
            if net is None:
                return None
        return None

    def readers(net):
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in connections.get(net, []):
                if component == "PIN":
                    if layout["pins"][pin]["direction"] != "INPUT":
                        found.append(("PIN", pin))
                    continue
                if pin in OUTPUT_PINS:
                    continue
                if PASS_THROUGH.match(components[component]["master"]):
                    out = pin_nets.get((component, "Y"))
                    if out:
                        todo.append(out)
                else:
                    found.append((component, pin))
        return found

    clock_cells = re.compile(r"^(BUF|HB|INV|ICG)")
    domains = {}

    def domain(flop):
        if flop not in domains:
            net = pin_nets.get((flop, "CLK"))
            root = source(net, clock_cells, ("A", "CLK")) if net else None
            domains[flop] = root[1] if root and root[0] == "PIN" else None
        return domains[flop]

    flops = [name for name, c in components.items() if c["master"].startswith("SDFH")]
    plain = [name for name, c in components.items() if re.match(r"^(DFF|SDFL)", c["master"])]
    report.check(not plain, f"every flop is a scan flop ({len(flops)} scan, {len(plain)} plain)")
    lengths, chained = [], set()
    for index in range(CHAIN_COUNT):
        start = layout["pins"].get(f"scan_in[{index}]")
        if start is None or start["net"] is None:
            report.check(False, f"chain {index}: scan_in[{index}] is not connected")
            continue
        chain, net, latches, problems = [], start["net"], 0, []
        for _ in range(len(flops) + CHAIN_COUNT + 2):
            steps = [r for r in readers(net)
                     if (r[0] == "PIN" and r[1].startswith("scan_out")) or
                     (r[0] != "PIN" and (r[1] == "SI" or components[r[0]]["master"].startswith("DLL")))]
            if len(steps) != 1:
                problems.append(f"{len(steps)} scan successors after {chain[-1] if chain else 'scan_in'}")
                break
            component, pin = steps[0]
            if component == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"ends at {pin}")
                break
            if components[component]["master"].startswith("DLL"):
                latches += 1
                net = pin_nets.get((component, "Q"))
            else:
                chain.append(component)
                net = pin_nets.get((component, "QN"))
            if net is None:
                problems.append(f"{component} drives nothing")
                break
        else:
            problems.append("does not end")
        switches = sum(1 for a, b in zip(chain, chain[1:]) if domain(a) != domain(b))
        if switches > latches:
            problems.append(f"{switches} clock changes with {latches} lockup latches")
        if any(domain(flop) is None for flop in chain):
            problems.append("a flop whose clock no port drives")
        for position, flop in enumerate(chain):
            first = source(pin_nets.get((flop, "D"), ""))
            foreign = first is not None and ((first[0] == "PIN" and first[1] in ASYNCHRONOUS_PORTS) or (
                first[0] in components and components[first[0]]["master"].startswith("SDFH")
                and domain(first[0]) != domain(flop)))
            if not foreign:
                continue
            data_readers = [r for r in readers(pin_nets.get((flop, "QN"), "")) if r[1] not in ("SI",)
                            and not (r[0] != "PIN" and components[r[0]]["master"].startswith("DLL"))]
            if len(data_readers) != 1 or data_readers[0][1] != "D" or data_readers[0][0] == "PIN":
                continue
            follower = data_readers[0][0]
            if position == len(chain) - 1 or chain[position + 1] != follower:
                problems.append(f"synchronizer first stage {flop} is not followed by its next stage")
        chained.update(chain)
        lengths.append(len(chain))
        report.check(not problems, f"chain {index}: {len(chain)} flops, {latches} lockup latches"
                                   + (": " + "; ".join(problems[:3]) if problems else ""))
    report.check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops are on a chain")
    if len(lengths) == CHAIN_COUNT and min(lengths) > 0:
        report.check(max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths),
                     f"chain lengths {min(lengths)} to {max(lengths)} lie within {100 * CHAIN_SPREAD:.0f}%")
    else:
        report.check(False, f"{len(lengths)} of {CHAIN_COUNT} chains traced")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed or routed layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--kept-outline", metavar="RELEASE", help="the release whose outline the layout keeps")
    parser.add_argument("--lef", nargs="*")
    options = parser.parse_args()
    lefs = options.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(lef_dir, f"{name}.lef") for name in (SRAM_BANK, TAP_STORE, UPDATE_LOG)]
    try:
        settings = read_config(options.config)
        cells, sites, vias = read_lef(lefs)
        log(f"reading {options.layout}")
        layout = read_def(options.layout)
        log(f"{len(layout['components'])} components, {len(layout['pins'])} pins, {len(layout['rows'])} rows,"
            f" {len(layout['special'])} supply shapes, {len(layout['wires'])} signal shapes")
        report = Report()
        check_settings(report, settings, layout)
        check_utilization(report, layout, cells, sites, options.routed, options.kept_outline)
        check_keepout(report, layout, cells, vias, options.routed)
        check_pins(report, layout)
        check_macros(report, layout, cells)
        check_routing_layers(report, layout, vias)
        check_threshold_mix(report, layout)
        check_scan_enable(report, layout)
        check_chains(report, layout)
    except Unreadable as error:
        log(f"ERROR {error}")
        sys.exit(2)
    except (KeyError, ValueError, IndexError, TypeError) as error:
        log(f"ERROR cannot read the layout: {type(error).__name__} {error}")
        sys.exit(2)
    log(f"{report.misses} misses" if report.misses else "all checks pass")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
