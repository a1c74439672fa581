#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_arcs.py : boundary timing tables from the timing models
# ----------------------------------------------------------------------------
#
# Usage: model_arcs.py [VIEW_FOLDER] [--arrivals CLK_S,CLK_T,CLK_F RING_S,RING_T,RING_F]
#
# Prints the models' insertion delays and boundary arcs. With --arrivals
# (the mean clock arrivals at the registers at slow, typical and fast, in
# ns, as sign-off reports them) it also prints the margins that the arcs
# leave against the port budgets of constraints/htp_func.sdc, for a chip
# that brings each clock edge to the block's clock pin at one time
# (HTP integration notes, section 6.2).

import fnmatch
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = (("slow", "Slow"), ("typ", "Typical"), ("fast", "Fast"))
CLOCKS = ("clk", "ring_clk")
LOAD_FF = 20.0

# Port groups
GROUPS = (
    ("``rgb_*`` inputs", "rgb_*", "input", "clk", ("setup", "hold")),
    ("``rgb_ready``", "rgb_ready", "output", "clk", ("clock to output",)),
    ("``dot_*`` outputs", "dot_*", "output", "clk", ("clock to output",)),
    ("``dot_ready``", "dot_ready", "input", "clk", ("setup", "hold")),
    ("``ring_in_*``", "ring_in_*", "input", "ring_clk", ("setup", "hold")),
    ("``ring_out_*``", "ring_out_*", "output", "ring_clk", ("clock to output",)),
)

# Liberty names
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock to output": "rising_edge"}
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITIONS = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD = "total_output_net_capacitance"
CAPACITANCE_FF = {"ff": 1.0, "pf": 1000.0}
TIME_NS = {"ps": 0.001, "ns": 1.0}

TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/) | (?P<open>/\*) | (?P<string>"[^"]*") | (?P<newline>\n) |
    (?P<space>\\\n|[ \t\r\f\v]+) | (?P<mark>[(){}:;,]) | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Failed(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty reader

def tokens(path, text):
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.lastgroup == "open":
            raise Failed(f"{path} line {line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind, token = match.lastgroup, match.group()
        if kind == "string":
            found.append((kind, token[1:-1].replace("\\\n", " "), line))
        elif kind == "mark":
            found.append((token, token, line))
        elif kind in ("word", "newline"):
            found.append((kind, token, line))
        line += token.count("\n")
        position = match.end()
    found.append(("end", "", line))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            text = path.read_text(encoding="utf-8", errors="replace")
        except OSError as error:
            raise Failed(f"{path} does not read: {error.strerror}")
        self.tokens = tokens(path, text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        token = self.tokens[self.position]
        if token[0] != "end":
            self.position += 1
        return token

    def skip_newlines(self):
        while self.peek()[0] == "newline":
            self.take()

    def fail(self, line, text):
        raise Failed(f"{self.path} line {line}: {text}")

    def library(self):
        self.skip_newlines()
        kind, name, line = self.take()
        if kind != "word" or self.take()[0] != "(":
            self.fail(line, "does not open with a library group")
        root = self.group(name, line)
        self.skip_newlines()
        if root.kind != "library" or self.peek()[0] != "end":
            self.fail(self.peek()[2], "holds more than one library group")
        return root

    def arguments(self):
        names = []
        while True:
            self.skip_newlines()
            kind, text, line = self.take()
            if kind == ")":
                return names
            if kind in ("word", "string"):
                names.append(text)
            elif kind != ",":
                self.fail(line, f"unexpected '{text}' in a list of arguments")

    def group(self, kind, line):
        group = Group(kind, self.arguments(), line)
        self.skip_newlines()
        if self.take()[0] != "{":
            self.fail(line, f"group {kind} has no body")
        while True:
            while self.peek()[0] in ("newline", ";"):
                self.take()
            kind, name, line = self.take()
            if kind == "}":
                return group
            if kind == "end":
                self.fail(line, f"group {group.kind} from line {group.line} is not closed")
            if kind != "word":
                self.fail(line, f"expected a name, found '{name}'")
            self.statement(group, name, line)

    def statement(self, group, name, line):
        kind, text, _ = self.take()
        if kind == ":":
            value = []
            while self.peek()[0] not in (";", "newline", "}", "end"):
                value.append(self.take()[1])
            if not value:
                self.fail(line, f"attribute {name} has no value")
            group.simple[name] = " ".join(value)
            return
        if kind != "(":
            self.fail(line, f"expected ':' or '(' after {name}")
        position = self.position
        self.arguments()
        self.skip_newlines()
        if self.peek()[0] == "{":
            self.position = position
            group.groups.append(self.group(name, line))
            return
        self.position = position
        group.complex.setdefault(name, []).append((self.arguments(), line))


# Model

class Library:
    def __init__(self, path):
        if not path.is_file():
            raise Failed(f"{path} is missing")
        self.path = path
        root = Reader(path).library()

        # Units
        match = re.fullmatch(r"([0-9.]+)\s*(\w+)", root.simple.get("time_unit", ""))
        self.time_ns = self.unit(match.groups() if match else (), TIME_NS, "time_unit")
        load_unit = root.complex.get("capacitive_load_unit", [((), 0)])[0][0]
        self.load = LOAD_FF / self.unit(load_unit, CAPACITANCE_FF, "capacitive_load_unit")

        # Templates and pins
        self.templates = {group.names[0]: group for group in root.children("lu_table_template") if group.names}
        cells = root.children("cell")
        if len(cells) != 1:
            raise Failed(f"{path} holds {len(cells)} cells, not one")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, None)
            elif group.kind == "bus":
                for pin in group.children("pin"):
                    self.add_pin(pin, group)

    def unit(self, parts, units, attribute):
        if len(parts) != 2 or parts[1].lower() not in units or not re.fullmatch(r"[0-9]*\.?[0-9]+", parts[0]):
            raise Failed(f"{self.path} has no {attribute} in {' or '.join(units)}")
        return float(parts[0]) * units[parts[1].lower()]

    def number(self, text, line):
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise Failed(f"{self.path} line {line}: '{text}' is not a number")
        return value

    def numbers(self, texts, line):
        return [self.number(item, line) for text in texts for item in text.replace(",", " ").split()]

    def add_pin(self, group, bus):
        direction = group.simple.get("direction") or (bus.simple.get("direction") if bus else None)
        for name in group.names:
            if bus and not name.startswith(bus.names[0] + "["):
                name = f"{bus.names[0]}[{name}]"
            if name in self.pins:
                raise Failed(f"{self.path} line {group.line}: pin {name} is given twice")
            self.pins[name] = (direction, group)

    # Table lookup

    def table(self, table, load=None):
        where = f"line {table.line}"
        values = table.complex.get("values")
        if not table.names or not values:
            raise Failed(f"{self.path} {where}: table {table.kind} has no values")
        rows = [self.numbers([text], values[0][1]) for text in values[0][0]]
        if table.names[0] == "scalar":
            if load is not None:
                raise Failed(f"{self.path} {where}: {table.kind} has no load axis")
            if len(rows) != 1 or len(rows[0]) != 1:
                raise Failed(f"{self.path} {where}: scalar {table.kind} holds more than one value")
            return rows[0][0] * self.time_ns
        template = self.templates.get(table.names[0])
        if template is None:
            raise Failed(f"{self.path} {where}: no lu_table_template {table.names[0]}")

        # Axes
        axes = []
        for number in (1, 2, 3):
            variable = template.simple.get(f"variable_{number}")
            if variable is None:
                break
            index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not index:
                raise Failed(f"{self.path} {where}: {table.kind} has no index_{number}")
            points = self.numbers(index[0][0], index[0][1])
            if not points or any(b <= a for a, b in zip(points, points[1:])):
                raise Failed(f"{self.path} {where}: index_{number} of {table.kind} is empty or not ascending")
            axes.append((variable, points))
        if not axes or len(axes) > 2:
            raise Failed(f"{self.path} {where}: {table.kind} has {len(axes)} axes, 1 or 2 are read")

        # Values
        if len(axes) == 1:
            rows = [[value] for row in rows for value in row]
        columns = len(axes[1][1]) if len(axes) == 2 else 1
        if len(rows) != len(axes[0][1]) or any(len(row) != columns for row in rows):
            raise Failed(f"{self.path} {where}: values of {table.kind} do not match its indices")

        # Transition axes are read at their first point, the ideal edge at
        # which the setup and hold of the models are quoted.
        weights = []
        for variable, points in axes:
            if variable in TRANSITIONS:
                weights.append([(0, 1.0)])
            elif variable == LOAD and load is not None:
                weights.append(self.bracket(points, load, where, table.kind))
            else:
                raise Failed(f"{self.path} {where}: {table.kind} has an axis {variable}, which is not read here")
        if load is not None and all(variable != LOAD for variable, _ in axes):
            raise Failed(f"{self.path} {where}: {table.kind} has no load axis")
        if len(axes) == 1:
            weights.append([(0, 1.0)])
        value = sum(wi * wj * rows[i][j] for i, wi in weights[0] for j, wj in weights[1])
        return value * self.time_ns

    def bracket(self, points, load, where, kind):
        if not points[0] <= load <= points[-1]:
            raise Failed(f"{self.path} {where}: {LOAD_FF:g} fF lies outside the load index of {kind} "
                         f"({points[0]:g} to {points[-1]:g})")
        if len(points) == 1:
            return [(0, 1.0)]
        k = max(i for i in range(len(points) - 1) if points[i] <= load)
        share = (load - points[k]) / (points[k + 1] - points[k])
        return [(k, 1.0 - share), (k + 1, share)]

    # Arcs

    def arc_values(self, name, timing_type, clock, kinds, load=None):
        _, pin = self.pins[name]
        arcs = [timing for timing in pin.children("timing")
                if timing.simple.get("timing_type") == timing_type
                and (clock is None or clock in timing.simple.get("related_pin", "").split())]
        against = f" to {clock}" if clock else ""
        if not arcs:
            raise Failed(f"{self.path}: pin {name} has no {timing_type} arc{against}")
        values = []
        for kind in kinds:
            tables = [table for timing in arcs for table in timing.children(kind)]
            if not tables:
                raise Failed(f"{self.path}: the {timing_type} arc{against} of pin {name} has no {kind}")
            values += [self.table(table, load) for table in tables]
        return values

    def members(self, label, pattern, direction):
        names = [name for name, (pin_direction, _) in self.pins.items()
                 if fnmatch.fnmatchcase(name, pattern) and pin_direction == direction]
        if not names:
            raise Failed(f"{self.path}: no {direction} pin matches {pattern} ({label})")
        return names


# Tables

def insertion_rows(libraries):
    rows = []
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            library = libraries[corner]
            if clock not in library.pins:
                raise Failed(f"{library.path}: no pin {clock}")
            earliest = library.arc_values(clock, "min_clock_tree_path", None, ("cell_rise",))
            latest = library.arc_values(clock, "max_clock_tree_path", None, ("cell_rise",))
            rows.append((f"``{clock}``", corner, decimals(min(earliest), 3), decimals(max(latest), 3)))
    return rows


# Setup and hold are the largest over the row's ports and both edges, and
# clock-to-output spans all its delays at 20 fF, interpolated in load.
def boundary_rows(libraries):
    rows = []
    for label, pattern, direction, clock, arcs in GROUPS:
        for arc in arcs:
            cells = []
            for corner, _ in CORNERS:
                library = libraries[corner]
                names = library.members(label, pattern, direction)
                if arc == "clock to output":
                    delays = [value for name in names
                              for value in library.arc_values(name, TIMING_TYPES[arc], clock, DELAY_TABLES, library.load)]
                    cells.append(f"{decimals(min(delays), 2)} to {decimals(max(delays), 2)}")
                else:
                    limits = [value for name in names
                              for value in library.arc_values(name, TIMING_TYPES[arc], clock, CONSTRAINT_TABLES)]
                    cells.append(decimals(max(limits), 3))
            rows.append((label, arc, *cells))
    return rows


# Periods and budgets of the functional constraints, read from their
# "set NAME VALUE" lines.
def sdc_numbers(path, names):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*set\s+(\w+)\s+([0-9.]+)\s*", line)
        if match and match.group(1) in names:
            found[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in found]
    if missing:
        raise Failed(f"{path} sets no {', '.join(missing)}")
    return found


# Input setup is the period less the model's setup, the mean arrival and
# the budget; input hold is the mean arrival less the model's hold. Output
# setup is the period less the budget and the largest clock-to-output past
# the mean arrival; output hold is the smallest clock-to-output past it.
def margin_rows(libraries, arrivals):
    sdc = sdc_numbers(ROOT / "constraints" / "htp_func.sdc",
                      ("clk_period", "ring_clk_period", "rgb_budget", "dot_budget", "ring_budget"))
    period = {"clk": sdc["clk_period"], "ring_clk": sdc["ring_clk_period"]}
    budget = {"rgb": sdc["rgb_budget"], "dot": sdc["dot_budget"], "ring": sdc["ring_budget"]}
    rows = []
    for label, pattern, direction, clock, _ in GROUPS:
        size = budget[pattern.split("_")[0]]
        setups, holds = [], []
        for index, (corner, _) in enumerate(CORNERS):
            library = libraries[corner]
            names = library.members(label, pattern, direction)
            mean = arrivals[clock][index]
            if direction == "input":
                setup = max(value for name in names
                            for value in library.arc_values(name, TIMING_TYPES["setup"], clock, CONSTRAINT_TABLES))
                hold = max(value for name in names
                           for value in library.arc_values(name, TIMING_TYPES["hold"], clock, CONSTRAINT_TABLES))
                setups.append(period[clock] - setup - mean - size)
                holds.append(mean - hold)
            else:
                delays = [value for name in names
                          for value in library.arc_values(name, TIMING_TYPES["clock to output"], clock,
                                                          DELAY_TABLES, library.load)]
                setups.append(period[clock] - size - (max(delays) - mean))
                holds.append(min(delays) - mean)
        rows.append((label, decimals(size, 1), " / ".join(decimals(v, 3) for v in setups),
                     " / ".join(decimals(v, 3) for v in holds)))
    order = {"input": 0, "output": 1}
    rows.sort(key=lambda row: order[next(g[2] for g in GROUPS if g[0] == row[0])])
    return rows


def decimals(value, places):
    return f"{round(value, places) + 0.0:.{places}f}"


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *map(line, rows), rule]


def main():
    usage = "usage: model_arcs.py [VIEW_FOLDER] [--arrivals CLK_S,CLK_T,CLK_F RING_S,RING_T,RING_F]"
    args = sys.argv[1:]
    arrivals = None
    if "--arrivals" in args:
        at = args.index("--arrivals")
        try:
            values = [[float(v) for v in text.split(",")] for text in args[at + 1:at + 3]]
        except ValueError:
            values = []
        if len(values) != 2 or any(len(v) != 3 for v in values):
            print(usage, file=sys.stderr)
            return 2
        arrivals = {"clk": values[0], "ring_clk": values[1]}
        args = args[:at] + args[at + 3:]
    if len(args) > 1 or args in (["-h"], ["--help"]):
        print(usage, file=sys.stderr)
        return 2
    name = args[0] if args else "views"
    folder = Path(name) if args else ROOT / name
    if not folder.is_dir():
        raise Failed(f"{folder} is not a folder")
    libraries = {corner: Library(folder / f"htp_{corner}.lib") for corner, _ in CORNERS}

    insertion = simple_table(("Clock", "Corner", "Model min", "Model max"), insertion_rows(libraries))
    boundary = simple_table(("Ports", "Arc", *(title for _, title in CORNERS)), boundary_rows(libraries))

    # Output
    stamp = f".. generated by scripts/model_arcs.py from {os.path.normpath(name)}"
    lines = [stamp, "", *insertion, "", stamp, "", *boundary]
    if arrivals:
        margins = simple_table(("Ports", "Budget", "Setup margin", "Hold margin"), margin_rows(libraries, arrivals))
        clk = " / ".join(decimals(v, 3) for v in arrivals["clk"])
        ring = " / ".join(decimals(v, 3) for v in arrivals["ring_clk"])
        lines += ["", f"{stamp}, mean arrivals clk {clk}, ring_clk {ring}", "", *margins]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
