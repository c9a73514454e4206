#!/usr/bin/env python3
"""Port timing of the hand-off views"""

import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")


def say(text):
    print(f"port_timing: {text}", file=sys.stderr, flush=True)


def fail(text):
    sys.exit(f"port_timing: {text}")


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for word in TOKEN.findall(text):
        yield word[1:-1] if word.startswith('"') else word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The library as nested groups; simple attributes as strings, complex ones as lists."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            stack[-1].attributes[word] = words[position + 2]
            position += 3
            continue
        if following != "(":
            fail(f"{path}: unexpected '{word}' near word {position}")

        # Read the arguments of a group or a complex attribute
        close = words.index(")", position)
        arguments = [item for item in words[position + 2:close] if item != ","]
        position = close + 1
        if position < len(words) and words[position] == "{":
            group = Group(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes[word] = arguments
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root.groups[0]


def numbers(text):
    return [float(item) for item in text.split(",")]


class Table:
    """A lookup table of one or two variables, with its axes named by the template."""

    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        self.variables = []
        self.axes = []
        for number in (1, 2):
            key = f"index_{number}"
            variable = f"variable_{number}"
            if template is None or variable not in template.attributes:
                break
            self.variables.append(template.attributes[variable])
            source = group.attributes.get(key) or template.attributes.get(key)
            self.axes.append(numbers(source[0]))
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if len(self.axes) == 2 else [rows[0]] if self.axes else [[rows[0][0]]]

    def at(self, point):
        """The value at {variable: x}, interpolated and, past the last index, extrapolated linearly."""
        coordinates = [point[variable] for variable in self.variables]
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, edge in enumerate(axis) if edge >= x), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    share = (x - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class TimingView:
    """Pins and their arcs from one Liberty view of the block."""

    def __init__(self, path):
        with open(path) as handle:
            head = handle.read(4096)
        found = re.search(r"/\* Mean clock arrival at the registers from the clock pin: (.*?) \*/", head)
        if not found:
            fail(f"{path}: no mean clock arrival on top; was it written by make views?")
        self.means = {name: float(value) for name, value in re.findall(r"(\w+) ([\d.]+) ps", found.group(1))}
        library = parse_liberty(path)
        self.templates = {group.names[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            fail(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}
        for group in cells[0].groups:
            members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
            for pin in members:
                self.pins[pin.names[0]] = pin

    def arcs(self, pin, related, kinds):
        found = []
        for arc in self.pins[pin].find("timing"):
            if arc.attributes.get("related_pin") == related and arc.attributes.get("timing_type") in kinds:
                found.append(arc)
        return found

    def table(self, arc, kind):
        groups = arc.find(kind)
        return Table(groups[0], self.templates) if groups else None

    def constraint(self, pin, related, kind, transition):
        """The larger of the rise and fall constraint of a setup or hold arc, in ps."""
        point = {"related_pin_transition": transition, "constrained_pin_transition": transition}
        values = []
        for arc in self.arcs(pin, related, {kind}):
            for table_kind in ("rise_constraint", "fall_constraint"):
                table = self.table(arc, table_kind)
                if table:
                    values.append(table.at(point))
        return max(values) if values else None

    def clock_to_output(self, pin, related, transition, load, early):
        """The early (least) or late (greatest) clock-to-output delay at a load beside the pin's own, in ps."""
        point = {"input_net_transition": transition,
                 "total_output_net_capacitance": load + float(self.pins[pin].attributes.get("capacitance", 0))}
        values = []
        for arc in self.arcs(pin, related, {"rising_edge"}):
            if ("sdf_cond" in arc.attributes) != early:
                continue
            for table_kind in ("cell_rise", "cell_fall"):
                table = self.table(arc, table_kind)
                if table:
                    values.append(table.at(point))
        if not values:
            return None
        return min(values) if early else max(values)

    def tree(self, clock, transition):
        """The least early and the greatest late insertion delay of the clock, in ps."""
        point = {"input_net_transition": transition}
        result = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            tables = [self.table(arc, "cell_rise") for arc in self.pins[clock].find("timing")
                      if arc.attributes.get("timing_type") == kind]
            if not tables or None in tables:
                fail(f"no {kind} for {clock}")
            result.append(tables[0].at(point))
        return result

    def mean(self, clock, transition):
        """The mean arrival at the registers, moved from an ideal edge at the pin to the given transition."""
        if clock not in self.means:
            fail(f"no mean clock arrival for {clock}")
        shift = sum(self.tree(clock, transition)) / 2 - sum(self.tree(clock, 0.0)) / 2
        return self.means[clock] + shift


# Delivered SDC reading

def parse_sdc(path):
    """Clocks with period and uncertainty, and the delays of each named group of ports."""
    with open(path) as handle:
        text = handle.read()
    clocks = {}
    for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text):
        clocks[name] = {"period": float(period)}
    uncertainty = {side: float(value) for side, value in
                   re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[all_clocks\]", text)}
    if set(uncertainty) != {"setup", "hold"}:
        fail(f"{path}: no uncertainty for all clocks")
    if not clocks:
        fail(f"{path}: no clock")
    for clock in clocks.values():
        clock.update(uncertainty)
    load = re.search(r"set_load ([\d.]+) \[all_outputs\]", text)
    if not load:
        fail(f"{path}: no set_load on the outputs")
    groups = {}
    for name, patterns in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, flags=re.M):
        groups[name] = {"patterns": patterns.split()}
    delay = re.compile(r"^set_(input|output)_delay -clock (\w+) .*?-(max|min) ([\d.]+) \$(\w+)", flags=re.M)
    for direction, clock, side, value, name in delay.findall(text):
        group = groups.get(name)
        if group is None:
            fail(f"{path}: ${name} is not a group of ports")
        group.update(direction=direction, clock=clock)
        group[side] = float(value)
    timed = {name: group for name, group in groups.items() if "direction" in group}
    for name, group in timed.items():
        if "max" not in group or "min" not in group:
            fail(f"{path}: {name} lacks a -max or -min delay")
    return clocks, timed, float(load.group(1))


def matcher(patterns):
    expression = "|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns)
    return re.compile(f"^(?:{expression})$")


# Sign-off facts reading

def signoff_slacks(path):
    """Worst slack in ps by (kind, port), for paths that start or end at a port."""
    if not os.path.isfile(path):
        fail(f"{path} is missing; run the sign-off timing first")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) != 7:
                continue
            kind, slack, end, start = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            port = end if kind.startswith("output") else start
            if "/" in port:
                continue
            key = (kind.split()[-1], port)
            worst[key] = min(worst.get(key, slack), slack)
    if not worst:
        fail(f"{path} holds no slack of a port")
    return worst


# Margins of one group of ports

def group_rows(name, group, clock, views, slacks, transition, load):
    ports_of = matcher(group["patterns"])
    rows = []
    for check in ("setup", "hold"):
        figures = {}
        for corner in CORNERS:
            view = views[corner]
            ports = sorted(pin for pin in view.pins if ports_of.match(pin))
            if not ports:
                fail(f"no pin of {name} in the {corner} view")
            mean = view.mean(group["clock"], transition)
            period = clock["period"]
            if group["direction"] == "input":
                values = [view.constraint(port, group["clock"], f"{check}_rising", transition) for port in ports]
                if None in values:
                    fail(f"{ports[values.index(None)]} has no {check} arc at {corner}")
                liberty = max(values)
                if check == "setup":
                    margin = period - clock["setup"] - liberty - (mean + group["max"])
                else:
                    margin = mean + group["min"] - liberty - clock["hold"]
            else:
                early = check == "hold"
                values = [view.clock_to_output(port, group["clock"], transition, load, early) for port in ports]
                if None in values:
                    fail(f"{ports[values.index(None)]} has no clock-to-output arc at {corner}")
                if early:
                    liberty = min(values)
                    margin = liberty - (mean - group["min"]) - clock["hold"]
                else:
                    liberty = max(values)
                    margin = period - clock["setup"] + mean - group["max"] - liberty
            found = [slacks[corner][(check, port)] for port in ports if (check, port) in slacks[corner]]
            if not found:
                fail(f"sign-off has no {check} slack for {name} at {corner}")
            figures[corner] = (liberty, margin, min(found))
        capacitance = max(float(views["SS"].pins[port].attributes.get("capacitance", 0)) for port in ports)
        rows.append((name, check, capacitance, figures))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print what a top level sees at each group of ports, from the "
                                     "Liberty views at SS and FF and the delivered SDC, against sign-off's slack.")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off timing reports (timing/)")
    parser.add_argument("--design", default="coypu_rcb")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--views-by-mode", action="store_true",
                        help="the timing views are named by mode and corner, as from release 1.1 on")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition at the pins, ps")
    arguments = parser.parse_args()

    views = {}
    for corner in CORNERS:
        name = f"{arguments.design}_{arguments.mode}" if arguments.views_by_mode else arguments.design
        path = os.path.join(arguments.views, f"{name}_{corner.lower()}.lib")
        say(f"reading {path}")
        views[corner] = TimingView(path)
    sdc = os.path.join(arguments.views, f"{arguments.design}_{arguments.mode}.sdc")
    say(f"reading {sdc}")
    clocks, groups, load = parse_sdc(sdc)
    slacks = {}
    for corner in CORNERS:
        path = os.path.join(arguments.signoff, arguments.mode, corner, "sta.tsv")
        say(f"reading {path}")
        slacks[corner] = signoff_slacks(path)

    # Margins of each group of ports
    rows = []
    for name, group in groups.items():
        rows += group_rows(name, group, clocks[group["clock"]], views, slacks, arguments.transition, load)

    # Clock insertion as the views give it, against the mean arrival that the budgets count from
    trees = []
    for clock in clocks:
        if clock not in views["SS"].pins:
            fail(f"no pin {clock} in the views")
        figures = {corner: views[corner].tree(clock, arguments.transition) +
                   [views[corner].mean(clock, arguments.transition)] for corner in CORNERS}
        trees.append((clock, figures))

    # Print the tables
    header = ["Ports", "Check", "Pin, fF"] + [f"{title}, {corner}" for corner in CORNERS
                                             for title in ("Liberty", "Margin", "Sign-off")]
    lines = [[name.replace("_", " ").capitalize(), check, f"{capacitance:.1f}"] +
             [f"{value:.1f}" for corner in CORNERS for value in figures[corner]]
             for name, check, capacitance, figures in rows]
    print_table(header, lines)
    print()
    header = ["Clock"] + [f"{title}, {corner}" for corner in CORNERS for title in ("Least", "Greatest", "Mean")]
    lines = [[clock] + [f"{value:.1f}" for corner in CORNERS for value in figures[corner]] for clock, figures in trees]
    print_table(header, lines)
    say(f"{len(rows)} rows, at {arguments.transition:g} ps transition and {load:g} fF load")


def print_table(header, lines):
    """An RST simple table."""
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
