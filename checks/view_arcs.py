#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
INPUT_ARCS = ("setup", "hold")
OUTPUT_ARCS = ("late", "early")
TRANSITIONS = ("rise", "fall")


class Fault(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"\\]+|[(){};:,]|\\')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
            continue
        if tokens[position + 1] != "(":
            raise Fault(f"{path}: cannot read near '{token}'")
        end = tokens.index(")", position)
        args = [unquote(value) for value in tokens[position + 2:end] if value != ","]
        following = tokens[end + 1] if end + 1 < len(tokens) else ";"
        if following == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attributes[token] = args
            position = end + 1 if following != ";" else end + 2
    if len(stack) != 1:
        raise Fault(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: expected one library")
    return libraries[0]


def numbers(values):
    return [float(value) for value in values.replace('"', "").split(",")]


class Table:
    def __init__(self, library, group):
        self.axes = {}
        self.values = [numbers(row) for row in group.attributes.get("values", [])]
        if group.args and group.args[0] != "scalar":
            templates = library.find("lu_table_template", group.args[0])
            if not templates:
                raise Fault(f"table template {group.args[0]} is missing")
            template = templates[0]
            for number in ("1", "2"):
                variable = template.attributes.get(f"variable_{number}")
                if variable:
                    index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
                    self.axes[variable] = numbers(index[0])
        if not self.values:
            raise Fault(f"table {group.kind} has no values")

    def at(self, point):
        names = list(self.axes)
        if len(names) == 0:
            return self.values[0][0]
        if len(names) == 1:
            row = self.values[0] if len(self.values) == 1 else [line[0] for line in self.values]
            return interpolate(self.axes[names[0]], row, point[names[0]])
        rows = [interpolate(self.axes[names[1]], line, point[names[1]]) for line in self.values]
        return interpolate(self.axes[names[0]], rows, point[names[0]])


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise Fault("table size does not match its index")
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_pin(cell, port):
    for pin in cell.find("pin", port):
        return pin
    bus = port.split("[")[0]
    for group in cell.find("bus", bus):
        for pin in group.find("pin", port):
            return pin
    return None


def view_arc(library, cell, port, clock, arc, transition, figures):
    pin = liberty_pin(cell, port)
    if pin is None:
        raise Fault("pin missing from the view")
    timing_type = {"setup": "setup_rising", "hold": "hold_rising"}.get(arc, "rising_edge")
    groups = [group for group in pin.find("timing")
              if group.attributes.get("related_pin") == clock
              and group.attributes.get("timing_type") == timing_type
              and ("sdf_cond" in group.attributes) == (arc == "early")]
    if len(groups) != 1:
        raise Fault(f"{len(groups)} {timing_type} sections against {clock}")
    clock_slew = figures.slew(clock, "rise")
    if arc in INPUT_ARCS:
        tables = groups[0].find(f"{transition}_constraint")
        point = {"related_pin_transition": clock_slew,
                 "constrained_pin_transition": figures.slew(port, transition)}
    else:
        tables = groups[0].find(f"cell_{transition}")
        load = float(pin.attributes.get("capacitance", "0")) + figures.load(port)
        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    if len(tables) != 1:
        raise Fault(f"no {transition} table in the {timing_type} section")
    table = Table(library, tables[0])
    unknown = set(table.axes) - set(point)
    if unknown:
        raise Fault(f"table indexed by {', '.join(sorted(unknown))}")
    return table.at(point)


# BLOCK FIGURES
class Figures:
    def __init__(self, path):
        self.arcs = {}
        self.clocks = {}
        self.slews = {}
        self.loads = {}
        self.missing = []
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            try:
                if fields[0] == "arc":
                    port, clock, arc, transition, value = fields[1:]
                    self.arcs[(port, arc, transition)] = (clock, float(value))
                elif fields[0] == "clock":
                    self.clocks[fields[1]] = float(fields[2])
                elif fields[0] == "slew":
                    self.slews[(fields[1], fields[2])] = float(fields[3])
                elif fields[0] == "load":
                    self.loads[fields[1]] = float(fields[2])
                elif fields[0] == "missing":
                    self.missing.append(" ".join(fields[1:]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Fault(f"{path}:{number}: cannot read '{line}'")

    def slew(self, port, transition):
        if (port, transition) not in self.slews:
            raise Fault(f"no {transition} slew for {port} in the block figures")
        return self.slews[(port, transition)]

    def load(self, port):
        if port not in self.loads:
            raise Fault(f"no load for {port} in the block figures")
        return self.loads[port]


# COMPARISON
def check_corner(views, name, corner, ports, tolerance, derates):
    rows = []
    failures = []
    try:
        figures = Figures(views / "check" / f"{name}_{corner}.arcs")
        liberty = views / f"{name}_{corner}.lib"
        if not liberty.is_file():
            raise Fault(f"{liberty} is missing")
        library = read_liberty(liberty)
    except (Fault, OSError) as error:
        return rows, [f"{corner}: {error}"]
    cells = library.find("cell")
    if len(cells) != 1:
        return rows, [f"{corner}: expected one cell in the view, found {len(cells)}"]
    cell = cells[0]

    for item in figures.missing:
        failures.append(f"{corner}: the block has no path for {item}")
    for clock, arrival in figures.clocks.items():
        if abs(arrival) > tolerance:
            failures.append(f"{corner}: {clock} reaches its port {arrival:.2f} ps late, so a driving cell is in the views SDC")

    for port in ports:
        kinds = [key[1] for key in figures.arcs if key[0] == port]
        names = OUTPUT_ARCS if any(kind in OUTPUT_ARCS for kind in kinds) else INPUT_ARCS
        for arc in names:
            for transition in TRANSITIONS:
                if (port, arc, transition) not in figures.arcs:
                    failures.append(f"{corner}: no block figure for {port} {arc} {transition}")
                    continue
                clock, block = figures.arcs[(port, arc, transition)]
                try:
                    view = view_arc(library, cell, port, clock, arc, transition, figures)
                except Fault as error:
                    failures.append(f"{corner}: {port} {arc} {transition}: {error}")
                    rows.append((corner, port, clock, arc, transition, None, block, None, "FAIL"))
                    continue
                # The chip derates the view's delay arcs as it does a cell's,
                # while the checks already hold the block's own derates.
                if arc in OUTPUT_ARCS:
                    view *= derates[arc]
                difference = view - block
                verdict = "pass" if abs(difference) <= tolerance else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{corner}: {port} {arc} {transition} differs by {difference:+.2f} ps")
                rows.append((corner, port, clock, arc, transition, view, block, difference, verdict))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="Compare the timing views' arcs with the routed block's own timing.")
    parser.add_argument("--views", required=True, help="views folder, holding NAME_CORNER.lib and check/NAME_CORNER.arcs")
    parser.add_argument("--name", required=True)
    parser.add_argument("--ports", required=True, nargs="+")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--delay-derates", type=float, nargs=2, default=(0.95, 1.05), metavar=("EARLY", "LATE"))
    options = parser.parse_args()

    ports = [port for argument in options.ports for port in argument.split()]
    derates = {"early": options.delay_derates[0], "late": options.delay_derates[1]}
    failures = []
    print(f"{'corner':6} {'port':20} {'clock':8} {'arc':6} {'edge':5} {'view':>9} {'block':>9} {'diff':>7}")
    for corner in options.corners:
        rows, corner_failures = check_corner(Path(options.views), options.name, corner, ports,
                                             options.tolerance, derates)
        failures += corner_failures
        for corner_name, port, clock, arc, transition, view, block, difference, verdict in rows:
            view_text = f"{view:9.2f}" if view is not None else f"{'-':>9}"
            difference_text = f"{difference:+7.2f}" if difference is not None else f"{'-':>7}"
            print(f"{corner_name:6} {port:20} {clock:8} {arc:6} {transition:5} {view_text} {block:9.2f} "
                  f"{difference_text}  {verdict}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"view arcs: {'FAIL' if failures else 'PASS'} ({len(failures)} faults, tolerance {options.tolerance} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
