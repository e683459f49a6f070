#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# TARGETS
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.02
PLANNED_CELLS = 80000
CELL_TOLERANCE = 0.25
SLVT_MAX_SHARE = 0.32
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
HOLD_BUFFERS_PER_SIDE = 5
DEFAULT_HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
WORD_PIN_SPAN = 0.60
PAIR_Y_TOLERANCE_UM = 1.0
EDGE_TOLERANCE_UM = 1.0

REGFILE = "fakeregfile_128x64"
MAP_RAM = "fakeram7_128x64"

PIN_SIDES = [
    (re.compile(r"^word_"), "west"),
    (re.compile(r"^gate_"), "east"),
    (re.compile(r"^(reg_|seq_|scan_)"), "north"),
    (re.compile(r"^(core_clk|reg_clk|core_rst_n|reg_rst_n)$"), "north"),
]
GATE_PORT = re.compile(r"^gate_(?:out|in)(\d+)_")

# Edge-triggered and level-sensitive storage in the ASAP7 libraries.
SEQUENTIAL_PREFIXES = ("DFF", "DFH", "SDF", "DHL", "DLL", "ASYNC")
SCAN_PREFIXES = ("SDFH", "SDFL")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP", "ENDCAP")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE DECAP", "ENDCAP")

CHECKS = ["utilization", "outline", "macros", "keepouts", "pins", "layers", "cells", "vt", "scan", "chains"]


class InputError(Exception):
    pass


class Skip(Exception):
    pass


# GEOMETRY
def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


SIDE_VECTORS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def turn_side(side, orientation):
    vector = transform(*SIDE_VECTORS[side], orientation)
    return next(name for name, value in SIDE_VECTORS.items() if value == vector)


def placed_box(x, y, width, height, orientation):
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def um(value):
    return f"{value:.2f}"


def count(number, noun):
    return f"{number:,} {noun}" + ("" if number == 1 else "s")


# LEF
def strip_comment(line):
    quoted = False
    for index, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif char == "#" and not quoted:
            return line[:index]
    return line


class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def is_block(self):
        return self.cls.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.cls.startswith(PHYSICAL_CLASSES) or self.name.startswith(PHYSICAL_PREFIXES)


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.routing_layers = []

    def read(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        block = None
        master = None
        layer = None
        pin = None
        in_port = in_obs = False
        shape_layer = None
        for number, raw in enumerate(lines, 1):
            words = strip_comment(raw).replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                    block = (key, words[1])
                    if key == "MACRO":
                        master = Master(words[1])
                        self.masters[master.name] = master
                    elif key == "SITE":
                        self.sites[words[1]] = None
                    elif key == "LAYER":
                        layer = words[1]
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (key, key)
                continue
            kind, name = block
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = master = layer = None
                continue
            try:
                if kind == "SITE" and key == "SIZE":
                    self.sites[name] = (float(words[1]), float(words[3]))
                elif kind == "LAYER" and key == "TYPE" and layer:
                    if words[1] == "ROUTING" and layer not in self.routing_layers:
                        self.routing_layers.append(layer)
                    layer = None
                elif kind != "MACRO":
                    pass
                elif in_obs:
                    in_obs = key != "END"
                elif pin is None:
                    if key == "CLASS":
                        master.cls = " ".join(word for word in words[1:] if word != ";")
                    elif key == "SIZE":
                        master.width, master.height = float(words[1]), float(words[3])
                    elif key == "PIN":
                        pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                        master.pins[words[1]] = pin
                    elif key == "OBS":
                        in_obs = True
                elif key == "END":
                    if len(words) > 1 and words[1] == pin["name"]:
                        pin = None
                    in_port = False
                elif key == "PORT":
                    in_port = True
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER" and in_port:
                    shape_layer = words[1]
                elif key == "RECT" and in_port:
                    values = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
                    pin["shapes"].append((shape_layer, tuple(values[-4:])))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse '{raw.strip()}'")
        if block is not None:
            raise InputError(f"{path}: {block[0]} {block[1]} has no END")

    def master(self, name):
        if name not in self.masters:
            raise InputError(f"master {name} is in no LEF read")
        found = self.masters[name]
        if found.width is None:
            raise InputError(f"master {name} has no SIZE")
        return found

    def pin_side(self, master):
        common = None
        for pin in master.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, (x1, y1, x2, y2) in pin["shapes"]:
                touching = {side for side, hit in (("west", x1 <= 1e-6), ("east", x2 >= master.width - 1e-6),
                                                   ("south", y1 <= 1e-6), ("north", y2 >= master.height - 1e-6))
                            if hit}
                if not touching:
                    raise InputError(f"{master.name} pin {pin['name']} lies inside the outline")
                common = touching if common is None else common & touching
        if not common or len(common) != 1:
            raise InputError(f"{master.name} signal pins do not share one edge")
        return next(iter(common))


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orientation")

    def __init__(self, name, master, status, x, y, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation


class DefFile:
    HEADER_KEYS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                   "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
    SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "SCANCHAINS", "VIAS", "NONDEFAULTRULES",
                "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS",
                "PINPROPERTIES"}

    def __init__(self, path, wanted):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.net_layers = {}
        self.chains = None
        self.declared = {}
        self.errors = {}
        self.seen = set()
        self._read(wanted)

    def _error(self, section, number, text):
        self.errors.setdefault(section, f"{self.path}:{number}: cannot parse '{text[:80]}'")

    def _read(self, wanted):
        try:
            handle = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read DEF {self.path}: {error.strerror}")
        section = None
        words = []
        start = 0
        with handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("#"):
                    continue
                if section is None:
                    words += line.replace(";", " ; ").split()
                    start = start or number
                    if words == ["PROPERTYDEFINITIONS"] or (words[0] in self.SECTIONS and words[-1] == ";"):
                        section = words[0]
                        self.seen.add(section)
                        self.declared[section] = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                        if section == "SCANCHAINS":
                            self.chains = 0
                        words = []
                        start = 0
                    elif words[:2] == ["END", "DESIGN"]:
                        words = []
                        self.seen.add("END DESIGN")
                    elif words[-1] == ";":
                        self._header(words, start)
                        words = []
                        start = 0
                    continue
                if line == f"END {section}":
                    if words:
                        self._error(section, start, " ".join(words))
                    section = None
                    words = []
                    start = 0
                    continue
                if section not in wanted:
                    continue
                words += line.replace(";", " ; ").split()
                start = start or number
                if words[-1] != ";":
                    continue
                if words[0] != "-":
                    self._error(section, start, " ".join(words))
                else:
                    try:
                        getattr(self, "_" + section.lower())(words[:-1])
                    except (IndexError, ValueError, KeyError):
                        self._error(section, start, " ".join(words))
                words = []
                start = 0
        if section is not None:
            self.errors.setdefault(section, f"{self.path}: {section} has no END")
        if "END DESIGN" not in self.seen:
            self.errors.setdefault("HEADER", f"{self.path}: no END DESIGN, the file is cut short")

    def _header(self, words, number):
        key = words[0]
        try:
            if key == "UNITS":
                self.units = int(words[3])
            elif key == "DIEAREA":
                points = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
                if len(points) < 2:
                    raise ValueError
                self.die = points
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x = count_y = 1
                step_x = step_y = 0
                if "DO" in words:
                    at = words.index("DO")
                    count_x, count_y = int(words[at + 1]), int(words[at + 3])
                    if "STEP" in words:
                        at = words.index("STEP")
                        step_x, step_y = int(words[at + 1]), int(words[at + 2])
                self.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif key not in self.HEADER_KEYS:
                raise ValueError
        except (IndexError, ValueError):
            self._error("HEADER", number, " ".join(words))

    def _components(self, words):
        name, master = words[1], words[2]
        status, x, y, orientation = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                status = words[index + 1]
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                x, y = int(words[index + 3]), int(words[index + 4])
                orientation = words[index + 6]
        self.components.append(Component(name, master, status, x, y, orientation))

    def _pins(self, words):
        pin = {"name": words[1], "net": None, "use": "SIGNAL", "special": False, "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "PORT" or (key in ("LAYER", "POLYGON", "VIA") and port is None):
                port = {"shapes": [], "placed": None}
                pin["ports"].append(port)
                if key == "PORT":
                    index += 2
                    continue
            if key == "LAYER":
                at = words.index("(", index)
                box = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                port["shapes"].append((words[index + 2], box))
            elif key == "POLYGON":
                at = index + 3
                points = []
                while at < len(words) and words[at] == "(":
                    points.append((int(words[at + 1]), int(words[at + 2])))
                    at += 4
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                port["shapes"].append((words[index + 2], [min(xs), min(ys), max(xs), max(ys)]))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "placed": None}
                    pin["ports"].append(port)
                port["placed"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 2
        self.pins.append(pin)

    def _nets(self, words):
        layers = set()
        supply = False
        for index, word in enumerate(words[:-1]):
            if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+"):
                layers.add(words[index + 1])
            elif word == "USE" and words[index + 1] in ("POWER", "GROUND"):
                supply = True
        if not supply:
            self.net_layers[words[1]] = layers

    def _scanchains(self, words):
        self.chains += 1

    def need(self, *sections):
        for section in ("HEADER",) + sections:
            if section in self.errors:
                raise InputError(self.errors[section])
        if self.units is None or self.die is None:
            raise InputError(f"{self.path}: no UNITS or DIEAREA")

    def need_section(self, section):
        self.need(section)
        if section not in self.seen:
            raise InputError(f"{self.path}: no {section} section")
        declared = self.declared.get(section)
        found = {"COMPONENTS": len(self.components), "PINS": len(self.pins)}.get(section)
        if declared is not None and found is not None and declared != found:
            raise InputError(f"{self.path}: {section} declares {declared} entries but holds {found}")

    def die_box(self):
        xs = [point[0] for point in self.die]
        ys = [point[1] for point in self.die]
        return (min(xs) / self.units, min(ys) / self.units, max(xs) / self.units, max(ys) / self.units)

    def die_is_rectangle(self):
        if len(self.die) == 2:
            return True
        xs = {point[0] for point in self.die}
        ys = {point[1] for point in self.die}
        return len(self.die) == 4 and len(xs) == 2 and len(ys) == 2

    def row_boxes(self, library):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in library.sites or library.sites[site] is None:
                raise InputError(f"site {site} is in no LEF read")
            width, height = library.sites[site]
            scale = self.units
            x1, y1 = x / scale, y / scale
            x2 = x1 + (count_x - 1) * step_x / scale + width
            y2 = y1 + (count_y - 1) * step_y / scale + height
            boxes.append((x1, y1, x2, y2))
        if not boxes:
            raise InputError(f"{self.path}: no ROW, so no core area")
        return boxes

    def core_box(self, library):
        boxes = self.row_boxes(library)
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


# FLOW SETTINGS
class Settings:
    ASSIGNMENT = re.compile(r"^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(::=|:=|\?=|\+=|=)\s*(.*)$")
    DIRECTIVE = re.compile(r"^(export|unexport|include|-include|sinclude|ifeq|ifneq|ifdef|ifndef|else|endif)\b")

    def __init__(self, path):
        self.path = path
        self.values = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read flow settings {path}: {error.strerror}")
        joined = []
        pending = ""
        start = 0
        for number, raw in enumerate(lines, 1):
            text = raw.split("#", 1)[0].rstrip()
            if text.endswith("\\"):
                pending += text[:-1] + " "
                start = start or number
                continue
            joined.append((start or number, pending + text))
            pending = ""
            start = 0
        in_define = False
        for number, text in joined:
            stripped = text.strip()
            if not stripped:
                continue
            if in_define:
                in_define = not stripped.startswith("endef")
                continue
            if stripped.startswith("define "):
                in_define = True
                continue
            match = self.ASSIGNMENT.match(stripped)
            if match:
                name, operator, value = match.groups()
                if operator == "+=":
                    value = (self.values.get(name, "") + " " + value).strip()
                elif operator == "?=" and name in self.values:
                    continue
                self.values[name] = value.strip()
            elif not self.DIRECTIVE.match(stripped):
                raise InputError(f"{path}:{number}: cannot parse '{stripped[:80]}'")

    def expand(self, value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]",
                      lambda m: self.expand(self.values[m.group(1)], depth + 1) if m.group(1) in self.values else m.group(0),
                      value)

    def has(self, name):
        return name in self.values

    def get(self, name):
        if name not in self.values:
            raise InputError(f"{self.path}: no {name}")
        value = self.expand(self.values[name])
        if "$" in value:
            raise InputError(f"{self.path}: {name} = {value} cannot be resolved")
        return value

    def number(self, name):
        value = self.get(name)
        try:
            return float(value)
        except ValueError:
            raise InputError(f"{self.path}: {name} = {value} is not a number")


# INPUTS
class Inputs:
    def __init__(self, options):
        self.options = options
        self.cache = {}

    def _once(self, key, build):
        if key not in self.cache:
            try:
                self.cache[key] = build()
            except InputError as error:
                self.cache[key] = error
        value = self.cache[key]
        if isinstance(value, InputError):
            raise value
        return value

    def library(self):
        def build():
            if not self.options.lef:
                raise InputError("no LEF given (--lef)")
            library = Library()
            for path in self.options.lef:
                library.read(path)
            return library
        return self._once("lef", build)

    def placed(self):
        if not self.options.def_file:
            raise InputError("no placed DEF given (--def)")
        return self._once("def", lambda: DefFile(self.options.def_file,
                                                 {"COMPONENTS", "PINS", "NETS", "SCANCHAINS"}))

    def floorplan(self):
        if not self.options.floorplan_def:
            raise InputError("no floorplan DEF given (--floorplan-def)")
        return self._once("floorplan", lambda: DefFile(self.options.floorplan_def, {"COMPONENTS"}))

    def settings(self):
        return self._once("config", lambda: Settings(self.options.config))

    def lanes(self):
        if self.options.lanes is not None:
            return self.options.lanes

        def build():
            try:
                text = Path(self.options.pkg).read_text()
            except OSError as error:
                raise InputError(f"cannot read {self.options.pkg}: {error.strerror}")
            match = re.search(r"\b(?:localparam|parameter)\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*(\d+)\s*;", text)
            if not match:
                raise InputError(f"{self.options.pkg}: no LANES parameter")
            return int(match.group(1))
        return self._once("lanes", build)

    def standard_cells(self, design):
        library = self.library()
        cells = []
        for component in design.components:
            master = library.master(component.master)
            if not master.is_block and not master.is_physical:
                cells.append(component)
        return cells

    def macros(self, design):
        library = self.library()
        return [c for c in design.components if library.master(c.master).is_block]


def component_box(component, design, library):
    master = library.master(component.master)
    return placed_box(component.x / design.units, component.y / design.units,
                      master.width, master.height, component.orientation)


def macro_sides(component, library):
    pin_side = turn_side(library.pin_side(library.master(component.master)), component.orientation)
    sides = {}
    for side in SIDE_VECTORS:
        if side == pin_side:
            sides[side] = "pin"
        elif side == OPPOSITE[pin_side]:
            sides[side] = "back"
        else:
            sides[side] = "end"
    return pin_side, sides


def placed_macros(design, inputs):
    macros = inputs.macros(design)
    unplaced = [m.name for m in macros if m.x is None]
    if unplaced:
        raise InputError(f"{len(unplaced)} macros are not placed (first {unplaced[0]})")
    return macros


# CHECKS
def check_utilization(inputs):
    design = inputs.floorplan()
    design.need_section("COMPONENTS")
    library = inputs.library()
    cell_area = macro_area = 0.0
    for component in design.components:
        master = library.master(component.master)
        if master.is_physical:
            continue
        if master.is_block:
            macro_area += master.width * master.height
        else:
            cell_area += master.width * master.height
    x1, y1, x2, y2 = design.core_box(library)
    core_area = (x2 - x1) * (y2 - y1)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figure = (f"{utilization:.1f}% (cells {cell_area:,.0f} um2 + macros {macro_area:,.0f} um2 over core "
              f"{core_area:,.0f} um2), target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}")
    return abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, figure


def check_outline(inputs):
    library = inputs.library()
    floorplan = inputs.floorplan()
    floorplan.need()
    placed = inputs.placed()
    placed.need()
    faults = []
    for label, design in (("floorplan die", floorplan), ("placed die", placed)):
        if not design.die_is_rectangle():
            faults.append(f"{label} is not a rectangle")
    die = floorplan.die_box()
    if placed.die_box() != die:
        faults.append(f"placed die {um(placed.die_box()[2])} x {um(placed.die_box()[3])} differs from the floorplan's")

    boxes = floorplan.row_boxes(library)
    core = floorplan.core_box(library)
    row_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if abs(row_area - core_area) > 1e-6 * core_area:
        faults.append(f"floorplan rows cover {row_area:,.0f} of a {core_area:,.0f} um2 bounding box, not a rectangle")

    parts = []
    for label, (x1, y1, x2, y2) in (("die", die), ("core", core)):
        ratio = (y2 - y1) / (x2 - x1)
        parts.append(f"{label} {um(x2 - x1)} x {um(y2 - y1)} um ({ratio:.3f})")
        if abs(ratio / ASPECT_RATIO - 1) > ASPECT_TOLERANCE:
            faults.append(f"{label} height/width {ratio:.3f} is not {ASPECT_RATIO} within {ASPECT_TOLERANCE:.0%}")
    return not faults, "; ".join(faults) if faults else ", ".join(parts)


def check_macros(inputs):
    design = inputs.placed()
    design.need_section("COMPONENTS")
    library = inputs.library()
    lanes = inputs.lanes()
    macros = placed_macros(design, inputs)
    core = design.core_box(library)
    faults = []
    details = []

    expected = {REGFILE: 2 * lanes + 1, MAP_RAM: lanes}
    counts = {}
    for macro in macros:
        counts[macro.master] = counts.get(macro.master, 0) + 1
    for master, wanted in expected.items():
        if counts.get(master, 0) != wanted:
            faults.append(f"{counts.get(master, 0)} {master}, expected {wanted}")
    others = sorted(set(counts) - set(expected))
    if others:
        faults.append(f"unexpected macro masters {', '.join(others)}")
    if len(macros) != 3 * lanes + 1:
        faults.append(f"{len(macros)} macros, expected 3 x {lanes} + 1 = {3 * lanes + 1}")

    boxes = {}
    sides = {}
    for macro in macros:
        box = component_box(macro, design, library)
        boxes[macro.name] = box
        sides[macro.name] = macro_sides(macro, library)[0]
        if macro.status != "FIXED":
            faults.append(f"{macro.name} is {macro.status}, not FIXED")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{macro.name} lies outside the core")
        details.append(f"{macro.name} {macro.master} {macro.orientation} at ({um(box[0])}, {um(box[1])}) "
                       f"pins {sides[macro.name]}")

    # Macros of one master in one row are paired off from the west, so the
    # back-to-back neighbours between two pairs are never taken as a pair.
    pairs = 0
    by_master = {}
    for macro in macros:
        by_master.setdefault(macro.master, []).append(macro)
    for master, group in by_master.items():
        group.sort(key=lambda m: boxes[m.name][1])
        rows = []
        for macro in group:
            if rows and boxes[macro.name][1] - boxes[rows[-1][0].name][1] <= PAIR_Y_TOLERANCE_UM:
                rows[-1].append(macro)
            else:
                rows.append([macro])
        for row in rows:
            if len(row) < 2:
                continue
            row.sort(key=lambda m: boxes[m.name][0])
            if len(row) % 2:
                faults.append(f"{row[-1].name} is left without a pair in a row of {len(row)} {master}")
            for west, east in zip(row[0::2], row[1::2]):
                a, b = boxes[west.name], boxes[east.name]
                between = [m.name for m in macros if m not in (west, east)
                           and a[2] <= (boxes[m.name][0] + boxes[m.name][2]) / 2 <= b[0]
                           and overlap((a[2], min(a[1], b[1]), b[0], max(a[3], b[3])), boxes[m.name])]
                if between:
                    faults.append(f"{between[0]} stands between {west.name} and {east.name}")
                elif sides[west.name] != "east" or sides[east.name] != "west":
                    faults.append(f"{west.name} (pins {sides[west.name]}) and {east.name} (pins {sides[east.name]}) "
                                  "do not face each other")
                else:
                    pairs += 1
    figure = f"{len(macros)} macros ({', '.join(f'{counts[m]} {m}' for m in sorted(counts))}), {count(pairs, 'facing pair')}"
    return not faults, "; ".join(faults[:4]) if faults else figure, details


def halo_settings(settings):
    names = ("MACRO_HALO_PIN", "MACRO_HALO_BACK", "MACRO_HALO_END")
    present = [name for name in names if settings.has(name)]
    if present:
        if len(present) != len(names):
            raise InputError(f"{settings.path}: per-side halos incomplete, missing "
                             f"{', '.join(n for n in names if n not in present)}")
        halos = {"pin": settings.number(names[0]), "back": settings.number(names[1]), "end": settings.number(names[2])}
        return halos, "MACRO_HALO_PIN/BACK/END"
    if settings.has("MACRO_PLACE_HALO"):
        values = settings.get("MACRO_PLACE_HALO").split()
        try:
            x, y = float(values[0]), float(values[-1])
        except (IndexError, ValueError):
            raise InputError(f"{settings.path}: MACRO_PLACE_HALO is not 'x y'")
        return {"pin": x, "back": x, "end": y}, "MACRO_PLACE_HALO"
    raise InputError(f"{settings.path}: no macro halo setting (MACRO_HALO_PIN/BACK/END or MACRO_PLACE_HALO)")


def check_keepouts(inputs):
    design = inputs.placed()
    design.need_section("COMPONENTS")
    library = inputs.library()
    settings = inputs.settings()
    halos, source = halo_settings(settings)
    buffer_name = settings.get("HOLD_BUF_CELL") if settings.has("HOLD_BUF_CELL") else DEFAULT_HOLD_BUFFER
    room_needed = HOLD_BUFFERS_PER_SIDE * library.master(buffer_name).width
    macros = placed_macros(design, inputs)
    core = design.core_box(library)
    faults = []

    # Halo rings
    zones = []
    info = {}
    for macro in macros:
        box = component_box(macro, design, library)
        pin_side, kinds = macro_sides(macro, library)
        widths = {side: halos[kind] for side, kind in kinds.items()}
        info[macro.name] = (box, pin_side, widths)
        zones.append((macro.name, (box[0] - widths["west"], box[1] - widths["south"],
                                   box[2] + widths["east"], box[3] + widths["north"])))
    intruders = []
    for component in design.components:
        if component.x is None or library.master(component.master).is_block:
            continue
        box = component_box(component, design, library)
        for name, zone in zones:
            if overlap(box, zone):
                intruders.append((component.name, name))
                break
    if intruders:
        faults.append(f"{len(intruders)} cells inside a macro halo (first {intruders[0][0]} by {intruders[0][1]})")

    # Room beyond the pin-side halo
    tightest = None
    for name, (box, pin_side, widths) in info.items():
        axis = 0 if pin_side in ("west", "east") else 1
        across = 1 - axis
        outward = 1 if pin_side in ("east", "north") else -1
        edge = box[2 + axis] if outward > 0 else box[axis]
        limit = core[2 + axis] if outward > 0 else core[axis]
        distance = abs(limit - edge)
        for other, (other_box, _, other_widths) in info.items():
            if other == name or min(box[2 + across], other_box[2 + across]) <= max(box[across], other_box[across]):
                continue
            near = other_box[axis] if outward > 0 else other_box[2 + axis]
            if (near - edge) * outward >= 0:
                distance = min(distance, abs(near - edge) - other_widths[OPPOSITE[pin_side]])
        room = distance - widths[pin_side]
        if tightest is None or room < tightest[0]:
            tightest = (room, name)
        if room < room_needed - 1e-6:
            faults.append(f"{name} leaves {um(room)} um beyond its {pin_side} halo, below {um(room_needed)} um")

    halo_text = f"pin {halos['pin']:g}, back {halos['back']:g}, end {halos['end']:g} um from {source}"
    figure = (f"no cell in the halos ({halo_text}); least room beyond a pin halo {um(tightest[0])} um "
              f"at {tightest[1]}, held to {um(room_needed)} um ({HOLD_BUFFERS_PER_SIDE} x {buffer_name})"
              if tightest else f"no macros; {halo_text}")
    return not faults, "; ".join(faults[:4]) if faults else figure


def pin_box(pin, units):
    boxes = []
    for port in pin["ports"]:
        if port["placed"] is None:
            return None
        px, py, orientation = port["placed"]
        for _, (x1, y1, x2, y2) in port["shapes"]:
            corners = [transform(x, y, orientation) for x, y in ((x1, y1), (x2, y2))]
            xs = [px + c[0] for c in corners]
            ys = [py + c[1] for c in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        if not port["shapes"]:
            boxes.append((px, py, px, py))
    if not boxes:
        return None
    return (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, max(b[3] for b in boxes) / units)


def is_supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def check_pins(inputs):
    design = inputs.placed()
    design.need_section("PINS")
    die = design.die_box()
    height = die[3] - die[1]
    faults = []
    counts = {"west": 0, "east": 0, "north": 0}
    gate_ports = {}
    word_low = die[1] + height * (1 - WORD_PIN_SPAN) / 2
    word_high = die[3] - height * (1 - WORD_PIN_SPAN) / 2

    for pin in design.pins:
        if is_supply(pin):
            continue
        name = pin["name"]
        box = pin_box(pin, design.units)
        if box is None:
            faults.append(f"{name} is not placed")
            continue
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(gaps, key=gaps.get)
        if gaps[side] > EDGE_TOLERANCE_UM:
            side = "inside"
        wanted = next((want for pattern, want in PIN_SIDES if pattern.search(name)), None)
        if wanted is None:
            faults.append(f"{name} has no side rule")
            continue
        if side != wanted:
            faults.append(f"{name} is on the {side} edge, not the {wanted}")
            continue
        counts[side] += 1
        match = GATE_PORT.match(name)
        if match:
            low, high = gate_ports.get(int(match.group(1)), (box[1], box[3]))
            gate_ports[int(match.group(1))] = (min(low, box[1]), max(high, box[3]))
        if name.startswith("word_") and (box[1] < word_low - 1e-6 or box[3] > word_high + 1e-6):
            faults.append(f"{name} at y {um(box[1])} lies outside the middle {WORD_PIN_SPAN:.0%} of the west edge "
                          f"({um(word_low)} to {um(word_high)})")

    ports = sorted(gate_ports)
    for lower, upper in zip(ports, ports[1:]):
        if gate_ports[lower][1] >= gate_ports[upper][0]:
            faults.append(f"gate port {lower} reaches y {um(gate_ports[lower][1])}, above the foot of port {upper} "
                          f"at {um(gate_ports[upper][0])}")
    figure = (f"{counts['west']} west, {counts['east']} east, {counts['north']} north, "
              f"{count(len(ports), 'gate port')} in order south to north")
    return not faults, "; ".join(faults[:4]) + (f" (+{len(faults) - 4} more)" if len(faults) > 4 else "") \
        if faults else figure


def check_layers(inputs):
    settings = inputs.settings()
    library = inputs.library()
    layers = library.routing_layers
    if TOP_SIGNAL_LAYER not in layers:
        raise InputError(f"no routing layer {TOP_SIGNAL_LAYER} in the LEFs read")
    top = layers.index(TOP_SIGNAL_LAYER)
    faults = []

    def rank(name, setting):
        if name not in layers:
            faults.append(f"{setting} = {name} is not a routing layer")
            return None
        return layers.index(name)

    low_name, high_name = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    low, high = rank(low_name, "MIN_ROUTING_LAYER"), rank(high_name, "MAX_ROUTING_LAYER")
    if high is not None and high > top:
        faults.append(f"MAX_ROUTING_LAYER = {high_name} is above {TOP_SIGNAL_LAYER}")
    if low is not None and high is not None and low > high:
        faults.append(f"MIN_ROUTING_LAYER = {low_name} is above MAX_ROUTING_LAYER = {high_name}")
    for setting in ("IO_PLACER_H", "IO_PLACER_V"):
        if settings.has(setting):
            place = rank(settings.get(setting), setting)
            if place is not None and place > top:
                faults.append(f"{setting} = {settings.get(setting)} is above {TOP_SIGNAL_LAYER}")

    design = inputs.placed()
    design.need_section("PINS")
    design.need("NETS")
    pin_layers = set()
    for pin in design.pins:
        if is_supply(pin):
            continue
        for port in pin["ports"]:
            for layer, _ in port["shapes"]:
                pin_layers.add(layer)
                if layer not in layers or layers.index(layer) > top:
                    faults.append(f"signal pin {pin['name']} is on {layer}")
    routed = 0
    for net, used in design.net_layers.items():
        if used:
            routed += 1
        high_layers = [layer for layer in used if layer in layers and layers.index(layer) > top]
        if high_layers:
            faults.append(f"net {net} is routed on {', '.join(sorted(high_layers))}")
    figure = (f"signals {low_name} to {high_name}, pins on {' '.join(sorted(pin_layers)) or 'none'}, "
              f"{count(routed, 'routed net')}")
    return not faults, "; ".join(faults[:4]) if faults else figure


def cell_census(inputs):
    design = inputs.placed()
    design.need_section("COMPONENTS")
    cells = inputs.standard_cells(design)
    placed = [cell for cell in cells if cell.status in ("PLACED", "FIXED")]
    return design, cells, placed


def check_cells(inputs):
    design, cells, placed = cell_census(inputs)
    planned = inputs.options.planned_cells
    low, high = planned * (1 - CELL_TOLERANCE), planned * (1 + CELL_TOLERANCE)
    macros = len(inputs.macros(design))
    figure = f"{len(placed):,} placed cells (range {low:,.0f} to {high:,.0f}), {macros} macros"
    if len(placed) != len(cells):
        figure += f", {len(cells) - len(placed):,} not placed"
    return low <= len(placed) <= high, figure


def check_vt(inputs):
    _, _, placed = cell_census(inputs)
    if not placed:
        return False, "no placed standard cells"
    slvt = sum(1 for cell in placed if cell.master.endswith("_SL"))
    share = slvt / len(placed)
    return share <= SLVT_MAX_SHARE, f"{slvt:,} SLVT of {len(placed):,} cells, {share:.1%} (at most {SLVT_MAX_SHARE:.0%})"


def check_scan(inputs):
    design = inputs.placed()
    design.need_section("COMPONENTS")
    cells = inputs.standard_cells(design)
    flops = [cell for cell in cells if cell.master.startswith(SEQUENTIAL_PREFIXES)]
    plain = [cell for cell in flops if not cell.master.startswith(SCAN_PREFIXES)]
    if not flops:
        return False, "no flops found"
    masters = {}
    for cell in flops:
        masters[cell.master] = masters.get(cell.master, 0) + 1
    mix = ", ".join(f"{number:,} {master}" for master, number in sorted(masters.items(), key=lambda item: -item[1])[:3])
    if plain:
        return False, f"{len(plain):,} of {len(flops):,} flops are not scan flops (first {plain[0].name} {plain[0].master})"
    return True, f"{len(flops):,} flops, all scan ({mix})"


def check_chains(inputs):
    design = inputs.placed()
    design.need("SCANCHAINS")
    if design.chains is None:
        if inputs.options.before_stitch:
            raise Skip("not stitched, no SCANCHAINS section before stitching")
        return False, "not stitched, the DEF has no SCANCHAINS section"
    declared = design.declared.get("SCANCHAINS")
    if declared is not None and declared != design.chains:
        raise InputError(f"{design.path}: SCANCHAINS declares {declared} chains but holds {design.chains}")
    return design.chains == SCAN_CHAINS, f"{count(design.chains, 'chain')} (exactly {SCAN_CHAINS})"


RUNNERS = {
    "utilization": check_utilization, "outline": check_outline, "macros": check_macros,
    "keepouts": check_keepouts, "pins": check_pins, "layers": check_layers, "cells": check_cells,
    "vt": check_vt, "scan": check_scan, "chains": check_chains,
}


def main():
    parser = argparse.ArgumentParser(description="Floorplan, placement and scan targets of the block.")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF written at the floorplan, before repair")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--config", default=str(REPO / "flow" / "config.mk"), help="flow settings")
    parser.add_argument("--pkg", default=str(REPO / "rtl" / "mlb_pkg.sv"), help="package that sets LANES")
    parser.add_argument("--lanes", type=int, help="LANES, instead of reading the package")
    parser.add_argument("--planned-cells", type=int, default=PLANNED_CELLS, help="planned placed cell count")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    parser.add_argument("--before-stitch", action="store_true", help="report missing scan chains as a skip")
    options = parser.parse_args()

    selected = CHECKS
    if options.only:
        selected = [name.strip() for name in options.only.split(",") if name.strip()]
        unknown = [name for name in selected if name not in RUNNERS]
        if unknown:
            parser.error(f"unknown check {', '.join(unknown)}; choose from {','.join(CHECKS)}")

    inputs = Inputs(options)
    tally = {"PASS": 0, "FAIL": 0, "SKIP": 0}
    for name in selected:
        details = []
        try:
            result = RUNNERS[name](inputs)
            passed, text = result[0], result[1]
            if len(result) > 2:
                details = result[2]
            verdict = "PASS" if passed else "FAIL"
        except Skip as reason:
            verdict, text = "SKIP", str(reason)
        except InputError as error:
            verdict, text = "FAIL", str(error)
        tally[verdict] += 1
        print(f"{verdict} {name}: {text}", flush=True)
        for line in details:
            print(f"  {line}")
    print(f"{tally['PASS']} passed, {tally['FAIL']} failed, {tally['SKIP']} skipped")
    return 1 if tally["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
