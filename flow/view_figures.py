#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_figures.py
# Port and clock figures of the SS and FF timing models
# ------------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

CORNERS = (("SS", "dse_slow.lib", "views_slow.log"), ("FF", "dse_fast.lib", "views_fast.log"))

# Ideal transitions and the output load of the integration notes
LOAD_FF = 4.0
TRANSITION_VARIABLES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
LOAD_VARIABLE = "total_output_net_capacitance"

# Port groups, each port as (name) for all its bits or (bus, first, last)
INPUT_GROUPS = (
    ("pilot_valid, pilot_first, pilot_data", (("pilot_valid",), ("pilot_first",), ("pilot_data",)), ("setup", "hold")),
    ("kern_ready", (("kern_ready",),), ("setup", "hold")),
    ("scan_in[14:0]", (("scan_in", 0, 14),), ("setup", "hold")),
    ("scan_in[15]", (("scan_in", 15, 15),), ("setup", "hold")),
    ("rst_n", (("rst_n",),), ("setup",)),
    ("ring_in_valid, ring_in_first, ring_in_data", (("ring_in_valid",), ("ring_in_first",), ("ring_in_data",)), ("setup", "hold")),
    ("ring_rst_n", (("ring_rst_n",),), ("setup",)),
)
OUTPUT_GROUPS = (
    ("pilot_ready", (("pilot_ready",),)),
    ("est_valid, est_data", (("est_valid",), ("est_data",))),
    ("kern_valid, kern_first, kern_last, kern_data", (("kern_valid",), ("kern_first",), ("kern_last",), ("kern_data",))),
    ("scan_out", (("scan_out",),)),
    ("ring_out_valid, ring_out_first, ring_out_data", (("ring_out_valid",), ("ring_out_first",), ("ring_out_data",))),
)
REQUIRED_COMBINATIONAL = (("rst_n", "pilot_ready"),)
CLOCKS = ("clk", "ring_clk")

# Recovery counts as setup and removal as hold, as in the notes' tables.
CHECK_TYPES = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
}
CLOCK_PIN_TYPES = ("minimum_period", "min_pulse_width", "min_clock_tree_path", "max_clock_tree_path")


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]

    def label(self):
        return f"{self.name}({', '.join(self.arguments)})"


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{path}: cannot read: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def parse_body(path, tokens, position, group):
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return position + 1
        if name in "(){}:;,":
            sys.exit(f"{path}: unexpected '{name}' in {group.label()}")
        position += 1
        separator = tokens[position] if position < len(tokens) else ""

        # Simple attribute
        if separator == ":":
            end = position + 1
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            group.attributes[name] = " ".join(unquote(token) for token in tokens[position + 1:end])
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue

        if separator != "(":
            sys.exit(f"{path}: cannot parse '{name} {separator}' in {group.label()}")

        # Arguments of a group or complex attribute
        arguments = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1

        if position < len(tokens) and tokens[position] == "{":
            child = Group(name, arguments)
            group.groups.append(child)
            position = parse_body(path, tokens, position + 1, child)
        else:
            group.complex[name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    if group.name != "file":
        sys.exit(f"{path}: {group.label()} is not closed")
    return position


def read_liberty(path):
    top = Group("file", [])
    parse_body(path, tokenize(path), 0, top)
    libraries = top.children("library")
    if len(libraries) != 1:
        sys.exit(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(path, text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",")]
    except ValueError:
        sys.exit(f"{path}: unparsed numbers '{text}' in {where}")


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

TIME_UNITS_PS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS_FF = {"ff": 1.0, "pf": 1000.0}


def time_factor(path, library):
    text = library.attributes.get("time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in TIME_UNITS_PS:
        sys.exit(f"{path}: unreadable time_unit '{text}'")
    return float(match.group(1)) * TIME_UNITS_PS[match.group(2).lower()]


def capacitance_factor(path, library):
    arguments = library.complex.get("capacitive_load_unit")
    if not arguments or len(arguments) != 2 or arguments[1].lower() not in CAPACITANCE_UNITS_FF:
        sys.exit(f"{path}: unreadable capacitive_load_unit {arguments}")
    return float(arguments[0]) * CAPACITANCE_UNITS_FF[arguments[1].lower()]


# ------------------------------------------------------------------------------
# Table lookup
# ------------------------------------------------------------------------------

def weights(index, point):
    """Two neighbouring index points and their weights, extrapolating at the ends."""
    if len(index) == 1:
        return [(0, 1.0)]
    segment = bisect.bisect_right(index, point) - 1
    segment = min(max(segment, 0), len(index) - 2)
    low = index[segment]
    high = index[segment + 1]
    fraction = (point - low) / (high - low)
    return [(segment, 1.0 - fraction), (segment + 1, fraction)]


class Model:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        self.time_factor = time_factor(path, self.library)
        self.load = LOAD_FF / capacitance_factor(path, self.library)
        self.templates = {group.arguments[0]: group for group in self.library.children("lu_table_template")}

        cells = self.library.children("cell")
        if len(cells) != 1:
            sys.exit(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0]
        self.pins = self.collect_pins()

    def collect_pins(self):
        """Timing groups of every pin, bus bits included."""
        pins = {}
        for group in self.cell.groups:
            if group.name == "pin":
                pins[group.arguments[0]] = group.children("timing")
            if group.name != "bus":
                continue
            bits = group.children("pin")
            for bit in bits:
                pins[bit.arguments[0]] = bit.children("timing")

            # Arcs on the bus group itself apply to every bit.
            shared = group.children("timing")
            if shared:
                name = group.arguments[0]
                for number in self.bus_range(group):
                    pins.setdefault(f"{name}[{number}]", [])
                    pins[f"{name}[{number}]"] = shared + pins[f"{name}[{number}]"]
        return pins

    def bus_range(self, bus):
        bus_type = bus.attributes.get("bus_type")
        types = [group for group in self.library.children("type") if group.arguments[0] == bus_type]
        if len(types) != 1:
            sys.exit(f"{self.path}: no type {bus_type} for bus {bus.arguments[0]}")
        first = int(types[0].attributes["bit_from"])
        last = int(types[0].attributes["bit_to"])
        return range(min(first, last), max(first, last) + 1)

    def lookup(self, table, where):
        """Table value in ps at zero transition and the report's load."""
        if not table.arguments:
            sys.exit(f"{self.path}: table {table.name} in {where} has no template")
        values_text = table.complex.get("values")
        if not values_text:
            sys.exit(f"{self.path}: table {table.name} in {where} has no values")
        rows = [numbers(self.path, row, where) for row in values_text]

        template_name = table.arguments[0]
        if template_name == "scalar":
            if len(rows) != 1 or len(rows[0]) != 1:
                sys.exit(f"{self.path}: scalar table {table.name} in {where} holds {sum(map(len, rows))} values")
            return rows[0][0] * self.time_factor
        template = self.templates.get(template_name)
        if template is None:
            sys.exit(f"{self.path}: no template {template_name} for {table.name} in {where}")

        # Variables and indices, the table's own indices first
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index_text = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not index_text or len(index_text) != 1:
                sys.exit(f"{self.path}: no index_{number} for {table.name} in {where}")
            index = numbers(self.path, index_text[0], where)
            if any(high <= low for low, high in zip(index, index[1:])):
                sys.exit(f"{self.path}: index_{number} of {table.name} in {where} does not increase")
            if variable in TRANSITION_VARIABLES:
                point = 0.0
            elif variable == LOAD_VARIABLE:
                point = self.load
            else:
                sys.exit(f"{self.path}: table variable {variable} of {table.name} in {where} is not handled")
            axes.append((index, point))

        # One-dimensional tables hold one row, two-dimensional ones a row per index_1 point.
        if len(axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(axes[0][0]):
                sys.exit(f"{self.path}: {table.name} in {where} does not fit its index")
            value = sum(weight * rows[0][position] for position, weight in weights(*axes[0]))
        elif len(axes) == 2:
            if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
                sys.exit(f"{self.path}: {table.name} in {where} does not fit its indices")
            value = 0.0
            for row, row_weight in weights(*axes[0]):
                for column, column_weight in weights(*axes[1]):
                    value += row_weight * column_weight * rows[row][column]
        else:
            sys.exit(f"{self.path}: {table.name} in {where} has {len(axes)} variables, which is not handled")
        return value * self.time_factor

    def lookups(self, timing, names, where):
        tables = [table for table in timing.groups if table.name in names]
        if not tables:
            sys.exit(f"{self.path}: no {' or '.join(names)} table in a {timing.attributes.get('timing_type')} arc of {where}")
        return [self.lookup(table, where) for table in tables]

    def bits(self, members, group_name):
        """Pin names of a port group, failing on a port or bit that is not there."""
        found = []
        for member in members:
            name = member[0]
            if len(member) == 1:
                matches = [pin for pin in self.pins if pin == name or re.fullmatch(re.escape(name) + r"\[\d+\]", pin)]
                if not matches:
                    sys.exit(f"{self.path}: no pin {name} of group {group_name}")
                found += matches
                continue
            for number in range(member[1], member[2] + 1):
                pin = f"{name}[{number}]"
                if pin not in self.pins:
                    sys.exit(f"{self.path}: no pin {pin} of group {group_name}")
                found.append(pin)
        return found


# ------------------------------------------------------------------------------
# Figures of one corner
# ------------------------------------------------------------------------------

def check_arc_types(model):
    """Every arc must be one that a figure below reads or that is known to be left out."""
    grouped = set()
    for name, members, _ in INPUT_GROUPS:
        grouped.update(model.bits(members, name))
    for name, members in OUTPUT_GROUPS:
        grouped.update(model.bits(members, name))

    for pin, timings in model.pins.items():
        for timing in timings:
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in CLOCK_PIN_TYPES:
                if pin not in CLOCKS:
                    sys.exit(f"{model.path}: {kind} arc on {pin}, which is not a clock of the report")
            elif kind in CHECK_TYPES or kind == "rising_edge":
                if pin not in grouped:
                    sys.exit(f"{model.path}: {kind} arc on {pin}, which is in no port group of the report")
            elif kind != "combinational":
                sys.exit(f"{model.path}: timing type {kind} on {pin} is not handled")


def input_checks(model):
    """Largest setup and hold of each input group, by related clock."""
    figures = {}
    for name, members, required in INPUT_GROUPS:
        for pin in model.bits(members, name):
            seen = set()
            for timing in model.pins[pin]:
                check = CHECK_TYPES.get(timing.attributes.get("timing_type"))
                if check is None:
                    continue
                clock = timing.attributes.get("related_pin")
                if clock is None:
                    sys.exit(f"{model.path}: check arc of {pin} has no related_pin")
                value = max(model.lookups(timing, ("rise_constraint", "fall_constraint"), pin))
                key = (name, clock, check)
                figures[key] = max(figures.get(key, value), value)
                seen.add(check)
            for check in required:
                if check not in seen:
                    sys.exit(f"{model.path}: no {check} arc on {pin} of group {name}")
    return figures


def widen(figures, key, values):
    """Widens the range of figures[key] to take in every value."""
    low, high = figures.get(key, (min(values), max(values)))
    figures[key] = (min(low, *values), max(high, *values))


def output_delays(model):
    """Earliest and latest clock-to-output of each output group, by clock."""
    figures = {}
    for name, members in OUTPUT_GROUPS:
        for pin in model.bits(members, name):
            arcs = [timing for timing in model.pins[pin] if timing.attributes.get("timing_type") == "rising_edge"]
            if not arcs:
                sys.exit(f"{model.path}: no clock-to-output arc on {pin} of group {name}")
            for timing in arcs:
                clock = timing.attributes.get("related_pin")
                if clock is None:
                    sys.exit(f"{model.path}: clock-to-output arc of {pin} has no related_pin")
                widen(figures, (name, clock), model.lookups(timing, ("cell_rise", "cell_fall"), pin))
    return figures


def combinational_delays(model):
    """Smallest and largest delay of every arc from an input to an output."""
    figures = {}
    for pin, timings in model.pins.items():
        for timing in timings:
            if timing.attributes.get("timing_type", "combinational") != "combinational":
                continue
            source = timing.attributes.get("related_pin")
            if source is None:
                sys.exit(f"{model.path}: combinational arc of {pin} has no related_pin")
            widen(figures, (source, pin), model.lookups(timing, ("cell_rise", "cell_fall"), f"{source} to {pin}"))
    for arc in REQUIRED_COMBINATIONAL:
        if arc not in figures:
            sys.exit(f"{model.path}: no combinational arc from {arc[0]} to {arc[1]}")
    return figures


def clock_figures(model):
    """Minimum period and least and greatest tree path of each clock pin."""
    periods = {}
    trees = {}
    for clock in CLOCKS:
        if clock not in model.pins:
            sys.exit(f"{model.path}: no clock pin {clock}")
        timings = model.pins[clock]

        # Minimum period, as an arc or a pin attribute
        values = []
        for timing in timings:
            if timing.attributes.get("timing_type") == "minimum_period":
                values += model.lookups(timing, ("rise_constraint", "fall_constraint"), clock)
        for group in model.cell.children("pin"):
            if group.arguments[0] == clock and "min_period" in group.attributes:
                values.append(float(group.attributes["min_period"]) * model.time_factor)
        if not values:
            sys.exit(f"{model.path}: no minimum period on {clock}")
        periods[clock] = max(values)

        # Tree paths for a rising edge
        least = [value for timing in timings if timing.attributes.get("timing_type") == "min_clock_tree_path"
                 for value in model.lookups(timing, ("cell_rise",), clock)]
        greatest = [value for timing in timings if timing.attributes.get("timing_type") == "max_clock_tree_path"
                    for value in model.lookups(timing, ("cell_rise",), clock)]
        if not least or not greatest:
            sys.exit(f"{model.path}: no min_clock_tree_path or max_clock_tree_path on {clock}")
        trees[clock] = (min(least), max(greatest))
    return periods, trees


def register_arrivals(path):
    """Mean register arrival of each clock from the log of the session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: cannot read: {error.strerror}")
    arrivals = {}
    for line in lines:
        match = re.fullmatch(r"\s*(\S+) mean register arrival (-?[0-9.]+) ps\s*", line)
        if not match:
            continue
        clock = match.group(1)
        value = float(match.group(2))
        if arrivals.get(clock, value) != value:
            sys.exit(f"{path}: two different mean register arrivals of {clock}")
        arrivals[clock] = value
    for clock in CLOCKS:
        if clock not in arrivals:
            sys.exit(f"{path}: no mean register arrival of {clock}")
    return arrivals


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def ps(value):
    """One decimal, halves away from zero, without the float's last-digit noise."""
    return str(Decimal(f"{value:.6f}").quantize(Decimal("0.1"), rounding=ROUND_HALF_UP))


def span(pair):
    return f"{ps(pair[0])} to {ps(pair[1])}"


def print_table(title, header, rows):
    print(title)
    print("-" * len(title))
    print()
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def both(figures, key, what, paths):
    """A figure of both corners, failing where one corner lacks it."""
    for corner in figures:
        if key not in figures[corner]:
            sys.exit(f"{paths[corner]}: no {what}")
    return [figures[corner][key] for corner in figures]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of dse_slow.lib and dse_fast.lib")
    parser.add_argument("logs", help="folder of views_slow.log and views_fast.log")
    arguments = parser.parse_args()

    # Read both corners
    paths = {}
    checks = {}
    outputs = {}
    combinational = {}
    periods = {}
    trees = {}
    arrivals = {}
    for corner, library_name, log_name in CORNERS:
        path = os.path.join(arguments.views, library_name)
        paths[corner] = path
        model = Model(path)
        check_arc_types(model)
        checks[corner] = input_checks(model)
        outputs[corner] = output_delays(model)
        combinational[corner] = combinational_delays(model)
        periods[corner], trees[corner] = clock_figures(model)
        arrivals[corner] = register_arrivals(os.path.join(arguments.logs, log_name))

    # Input checks
    rows = []
    for name, _, required in INPUT_GROUPS:
        clocks = sorted({key[1] for corner in checks for key in checks[corner] if key[0] == name})
        for clock in clocks:
            # A check that is not required may be absent, but then from both corners.
            cells = {}
            for check in ("setup", "hold"):
                values = {corner: checks[corner].get((name, clock, check)) for corner in checks}
                for corner, value in values.items():
                    if value is None and (check in required or any(other is not None for other in values.values())):
                        sys.exit(f"{paths[corner]}: no {check} of group {name} on {clock}")
                    cells[(corner, check)] = "" if value is None else ps(value)
            rows.append([name, clock] + [cells[(corner, check)] for corner in checks for check in ("setup", "hold")])
    print(f"Timing models read: {paths['SS']} (SS) and {paths['FF']} (FF)")
    print()
    print_table("Input checks (ps)", ["Inputs", "Clock", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows)

    # Output delays
    rows = []
    for name, _ in OUTPUT_GROUPS:
        clocks = sorted({key[1] for corner in outputs for key in outputs[corner] if key[0] == name})
        for clock in clocks:
            slow, fast = both(outputs, (name, clock), f"clock-to-output of {name} on {clock}", paths)
            rows.append([name, clock, span(slow), span(fast)])
    print_table("Clock-to-output at 4 fF (ps)", ["Outputs", "Clock", "SS", "FF"], rows)

    # Input to output
    rows = []
    for arc in sorted({arc for corner in combinational for arc in combinational[corner]}):
        slow, fast = both(combinational, arc, f"arc from {arc[0]} to {arc[1]}", paths)
        rows.append([arc[0], arc[1], span(slow), span(fast)])
    print_table("Input to output at 4 fF (ps)", ["From", "To", "SS", "FF"], rows)

    # Clock pins
    rows = [[clock] + [ps(value) for value in both(periods, clock, f"period of {clock}", paths)] for clock in CLOCKS]
    print_table("Minimum period (ps)", ["Clock", "SS", "FF"], rows)

    rows = []
    for clock in CLOCKS:
        slow, fast = both(trees, clock, f"tree paths of {clock}", paths)
        rows.append([clock, ps(slow[0]), ps(slow[1]), ps(fast[0]), ps(fast[1])])
    print_table("Clock tree paths, rising edge (ps)", ["Clock", "Least SS", "Greatest SS", "Least FF", "Greatest FF"], rows)

    rows = [[clock] + [ps(arrivals[corner][clock]) for corner in arrivals] for clock in CLOCKS]
    print_table("Mean register arrival (ps)", ["Clock", "SS", "FF"], rows)


if __name__ == "__main__":
    main()
