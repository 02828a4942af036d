#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Floorplan, scan and M7 targets of the itp layout
# ============================================================================

import argparse
import collections
import glob
import math
import os
import re
import sys

NORTH = ("lu_*", "clk", "rst_n")
SOUTH = ("rt_*", "redir_*")
WEST = ("cfg_*", "scan_*", "test_mode", "mbist_*")
TABLES = {
    "u_gtc": ("fakeram_256x64", "west"),
    "u_chooser": ("fakeram7_128x64", "west"),
    "u_lht": ("fakeram7_256x32", "east"),
    "u_ltc": ("fakeram_256x64", "east"),
}
L4_HOP_UM = 60.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_TOLERANCE = 0.01
CENTRE_TOLERANCE = 0.02
UPRIGHT = ("N", "FN")
RESERVED_LAYER = "M7"
FILL_MASTERS = ("FILLER*",)
SCAN_FLOP = "SDFH"
SCAN_BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# x' = a x + b y, y' = c x + d y
ORIENTS = {
    "N": (1, 0, 0, 1), "R0": (1, 0, 0, 1),
    "W": (0, -1, 1, 0), "R90": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1), "R180": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0), "R270": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "MY": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1), "MX": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0), "MXR90": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0), "MYR90": (0, -1, -1, 0),
}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path, variant=None):
    # A derivative's file replaces the values of the base settings, as the
    # flow sources it last.
    settings = {}
    for source in [path] + ([variant] if variant else []):
        try:
            text = open(source).read()
        except OSError as error:
            raise Unreadable(f"settings: {error}")
        for line in text.splitlines():
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match and not match.group(2).startswith("["):
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    needed = ["core_utilization", "core_aspect", "macro_halo", "channel_width",
              "m7_pitch", "m7_first_track", "m7_width", "m7_spacing",
              "m7_reserve_period", "m7_reserved_index", "scan_chain_count",
              "scan_balance_pct", "scan_sync_first", "max_signal_layer",
              "pin_layer_ns", "pin_layer_west"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"settings: {', '.join(missing)} not found in {path}")
    for name in ("core_fixed", "pin_region_north", "pin_region_south"):
        if name in settings and (not isinstance(settings[name], list) or len(settings[name]) != 2):
            raise Unreadable(f"settings: {name} is not a pair of numbers")
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.order = []
        self.kinds = {}
        self.widths = {}
        self.extensions = {}
        self.sites = {}
        self.sizes = {}
        self.vias = {}
        self.rules = collections.defaultdict(dict)
        self.geometry = collections.defaultdict(list)


LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\n|;|[^\s;"#]+')
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "PIN", "PORT", "OBS",
              "SITE", "UNITS", "PROPERTYDEFINITIONS", "END")


def lef_statements(text):
    # A block header stands alone on its line without a semicolon. Quoted
    # property values may hold semicolons and comment signs.
    statement = []
    line = []
    for match in LEF_TOKEN.finditer(text + "\n"):
        token = match.group()
        if token.startswith("#"):
            continue
        if token != "\n":
            line.append(token)
            continue
        if not statement and line and line[0] in LEF_BLOCKS and ";" not in line:
            yield line, True
        else:
            for word in line:
                if word != ";":
                    statement.append(word)
                elif statement:
                    yield statement, False
                    statement = []
        line = []


def lef_rect(words):
    if words[0] == "MASK":
        words = words[2:]
    values = [float(word) for word in words]
    if len(values) != 4:
        raise Unreadable(f"LEF rectangle {' '.join(words)}")
    return (min(values[0], values[2]), min(values[1], values[3]),
            max(values[0], values[2]), max(values[1], values[3]))


def lef_polygon(words):
    if words[0] == "MASK":
        words = words[2:]
    values = [float(word) for word in words]
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise Unreadable(f"no LEF files in {lef_dir}")
    library = Library()
    for path in files:
        stack = []
        macro = None
        layer = None
        for words, block in lef_statements(open(path).read()):
            head = words[0]
            context = stack[-1] if stack else (None, None)
            if block:
                if head == "END":
                    if stack:
                        if stack.pop()[0] == "MACRO":
                            macro = None
                    continue
                name = words[1] if len(words) > 1 else None
                if head == "LAYER" and not stack:
                    library.order.append(name)
                elif head == "VIA" and not stack:
                    library.vias[name] = {"shapes": [], "rule": {}}
                elif head == "MACRO" and not stack:
                    macro = name
                    library.geometry.pop(macro, None)
                elif head == "LAYER" and context[0] == "NONDEFAULTRULE":
                    head = "RULE LAYER"
                    name = (context[1], name)
                stack.append((head, name))
                layer = None
                continue

            kind, name = context
            if kind == "LAYER":
                if head == "TYPE":
                    library.kinds[name] = words[1]
                elif head == "WIDTH" and len(words) == 2:
                    library.widths[name] = float(words[1])
                elif head == "WIREEXTENSION":
                    library.extensions[name] = float(words[1])
            elif kind == "RULE LAYER":
                rule, rule_layer = name
                width, extension = library.rules[rule].get(rule_layer, (None, None))
                if head == "WIDTH":
                    width = float(words[1])
                elif head == "WIREEXTENSION":
                    extension = float(words[1])
                library.rules[rule][rule_layer] = (width, extension)
            elif kind == "VIA":
                via = library.vias[name]
                if head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    via["shapes"].append((layer, lef_rect(words[1:])))
                elif head == "POLYGON":
                    via["shapes"].append((layer, lef_polygon(words[1:])))
                elif head not in ("RESISTANCE", "PROPERTY"):
                    via["rule"][head] = words[1:]
            elif kind == "SITE" and head == "SIZE":
                library.sites[name] = (float(words[1]), float(words[3]))
            elif macro is not None:
                if head == "SIZE" and kind == "MACRO":
                    library.sizes[macro] = (float(words[1]), float(words[3]))
                elif head == "LAYER":
                    layer = words[1]
                elif head == "RECT" and "ITERATE" not in words:
                    library.geometry[macro].append((layer, lef_rect(words[1:])))
                elif head == "POLYGON" and "ITERATE" not in words:
                    library.geometry[macro].append((layer, lef_polygon(words[1:])))
                elif head in ("RECT", "POLYGON", "VIA"):
                    raise Unreadable(f"{path}: {macro} has a {head} {' '.join(words[1:3])} that is not read")
    if RESERVED_LAYER not in library.order:
        raise Unreadable(f"no {RESERVED_LAYER} layer in the LEF files of {lef_dir}")
    return library


def rule_via(rule, scale):
    # Cut array centred on the origin, each metal grown by its enclosure and
    # moved by its offset, all moved by ORIGIN
    def numbers(key, count, default=None):
        if key not in rule:
            if default is None:
                raise Unreadable(f"via rule without {key}")
            return default
        return [scale(float(value)) for value in rule[key][:count]]

    bottom, cut, top = rule["LAYERS"][:3]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
    enclosure = numbers("ENCLOSURE", 4)
    offset = numbers("OFFSET", 4, [0, 0, 0, 0])
    origin = numbers("ORIGIN", 2, [0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    x, y = origin
    shapes = [(cut, (x - half_x, y - half_y, x + half_x, y + half_y))]
    for layer, grow_x, grow_y, move_x, move_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                  (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        shapes.append((layer, (x + move_x - half_x - grow_x, y + move_y - half_y - grow_y,
                               x + move_x + half_x + grow_x, y + move_y + half_y + grow_y)))
    return shapes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, library):
        self.library = library
        self.kept = set(library.order[library.order.index(RESERVED_LAYER):])
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.comp_pins = {}
        self.def_vias = {}
        self.via_cache = {}
        self.rules = {}
        self.wire_sizes = {}
        self.counts = collections.Counter()
        self.shapes = []

    def add(self, group, layer, rect, owner, what):
        if layer not in self.library.kinds:
            raise Unreadable(f"{owner}: layer {layer} is not in the LEF")
        self.counts[group, layer] += 1
        if layer in self.kept:
            self.shapes.append((layer, rect, group, owner, what))

    def scale(self, value):
        return round(value * self.dbu)

    def wire_size(self, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.wire_sizes:
            if layer not in self.library.widths:
                raise Unreadable(f"no LEF width for routing layer {layer}")
            width = self.scale(self.library.widths[layer])
            extension = self.library.extensions.get(layer)
            self.wire_sizes[layer] = (width, width / 2 if extension is None else self.scale(extension))
        return self.wire_sizes[layer]

    def via(self, name):
        if name in self.via_cache:
            return self.via_cache[name]
        if name in self.def_vias:
            shapes = def_via_shapes(self.def_vias[name])
        elif name in self.library.vias:
            lef_via = self.library.vias[name]
            if "VIARULE" in lef_via["rule"]:
                shapes = rule_via(lef_via["rule"], self.scale)
            else:
                shapes = [(layer, tuple(self.scale(value) for value in rect)) for layer, rect in lef_via["shapes"]]
        else:
            raise Unreadable(f"via {name} is defined in neither the DEF nor the LEF")
        if not shapes:
            raise Unreadable(f"via {name} has no shapes")
        metals = []
        for layer, _ in shapes:
            if self.library.kinds.get(layer) == "ROUTING" and layer not in metals:
                metals.append(layer)
        self.via_cache[name] = (shapes, metals)
        return self.via_cache[name]


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if words:
            yield words


def points(words):
    result = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            result.append(words[index + 1:index + 3])
            index += 4
        else:
            index += 1
    return result


def read_point(words, index, last):
    # ( x y [extension] ), where * repeats the coordinate of the last point
    if words[index] != "(":
        raise Unreadable(f"expected a point at '{' '.join(words[index:index + 4])}'")
    close = index + 3 if words[index + 3] == ")" else index + 4
    if words[close] != ")":
        raise Unreadable(f"point '{' '.join(words[index:close + 1])}'")
    x, y = words[index + 1], words[index + 2]
    if "*" in (x, y) and last is None:
        raise Unreadable("a point repeats a coordinate with no point before it")
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    extension = int(words[index + 3]) if close == index + 4 else None
    return (x, y), extension, close + 1


def read_points(words, index):
    result = []
    last = None
    while index < len(words) and words[index] == "(":
        last, _, index = read_point(words, index, last)
        result.append(last)
    return result, index


def bounding(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def turn(rect, orient, dx=0, dy=0):
    if orient not in ORIENTS:
        raise Unreadable(f"orientation {orient}")
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return (min(xs) + dx, min(ys) + dy, max(xs) + dx, max(ys) + dy)


def skip_mask(words, index):
    while index < len(words) - 1 and words[index] == "+" and words[index + 1] == "MASK":
        index += 3
    return index


def def_via_shapes(words):
    rule = {}
    shapes = []
    index = 0
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key in ("RECT", "POLYGON"):
            layer = words[index]
            corners, index = read_points(words, skip_mask(words, index + 1))
            shapes.append((layer, bounding(corners)))
        else:
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            rule[key] = words[index:end]
            index = end
    if rule:
        shapes += rule_via(rule, round)
    return shapes


def add_segment(design, group, layer, start, start_ext, end, end_ext, width, extension, owner, what):
    half = width / 2
    start_ext = extension if start_ext is None else start_ext
    end_ext = extension if end_ext is None else end_ext
    if start[0] == end[0]:
        if start[1] > end[1]:
            start, end, start_ext, end_ext = end, start, end_ext, start_ext
        rect = (start[0] - half, start[1] - start_ext, start[0] + half, end[1] + end_ext)
    elif start[1] == end[1]:
        if start[0] > end[0]:
            start, end, start_ext, end_ext = end, start, end_ext, start_ext
        rect = (start[0] - start_ext, start[1] - half, end[0] + end_ext, start[1] + half)
    else:
        raise Unreadable(f"{owner}: {layer} wire from {start} to {end} is not orthogonal")
    design.add(group, layer, rect, owner, what)


def add_via(design, group, name, orient, location, owner):
    for layer, rect in design.via(name)[0]:
        design.add(group, layer, turn(rect, orient, *location), owner, f"via {name}")


def read_wiring(design, words, index, owner, group, special, rule):
    # From a ROUTED, FIXED, COVER or NOSHIELD word up to the next net option
    layer = None
    width = extension = 0
    last = None
    last_ext = None
    shape = "wire"
    while index < len(words):
        word = words[index]
        if word in WIRE_STARTS or word == "NEW":
            layer = words[index + 1]
            index += 2
            if special:
                width, extension = int(words[index]), 0
                index += 1
                shape = "wire"
            else:
                width, extension = design.wire_size(layer, rule)
            last = None
        elif word == "+":
            key = words[index + 1]
            if not special or key not in ("SHAPE", "MASK", "STYLE"):
                return index
            if key == "STYLE":
                raise Unreadable(f"{owner}: wire styles are not read")
            if key == "SHAPE":
                shape = words[index + 2].lower()
            index += 3
        elif word == "(":
            point, point_ext, index = read_point(words, index, last)
            if last is not None:
                add_segment(design, group, layer, last, last_ext, point, point_ext, width, extension, owner, shape)
            last, last_ext = point, point_ext
        elif word == "MASK":
            index += 2
        elif word == "TAPER":
            width, extension = design.wire_size(layer, None)
            index += 1
        elif word == "TAPERRULE":
            width, extension = design.wire_size(layer, words[index + 1])
            index += 2
        elif word == "STYLE":
            raise Unreadable(f"{owner}: wire styles are not read")
        elif last is None:
            raise Unreadable(f"{owner}: '{word}' before the first point of a wire")
        elif word == "RECT":
            offsets = [int(value) for value in words[index + 2:index + 6]]
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise Unreadable(f"{owner}: patch '{' '.join(words[index:index + 7])}'")
            rect = (last[0] + min(offsets[0], offsets[2]), last[1] + min(offsets[1], offsets[3]),
                    last[0] + max(offsets[0], offsets[2]), last[1] + max(offsets[1], offsets[3]))
            design.add(group, layer, rect, owner, "patch")
            index += 7
        elif word == "VIRTUAL":
            last, _, index = read_point(words, index + 1, last)
            last_ext = None
        else:
            index += 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index < len(words) and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    location = (last[0] + column * step_x, last[1] + row * step_y)
                    add_via(design, group, word, orient, location, owner)
            metals = design.via(word)[1]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if layer == metals[0] else metals[0]
                if not special:
                    width, extension = design.wire_size(layer, rule)
    return index


def read_net(design, words, special):
    name = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    if not special:
        design.nets[name] = connections
        for component, pin_name in connections:
            if component != "PIN":
                design.comp_pins[(component, pin_name)] = name
    group = "special" if special else "signal"
    rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
    if rule is not None and rule not in design.rules and rule not in design.library.rules:
        raise Unreadable(f"net {name}: rule {rule} is defined in neither the DEF nor the LEF")
    if rule is not None and rule not in design.rules:
        design.rules[rule] = {layer: (design.scale(width), design.scale(width) / 2 if extension is None
                                      else design.scale(extension))
                              for layer, (width, extension) in design.library.rules[rule].items()
                              if width is not None}

    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"net {name}: '{words[index]}' where an option was expected")
        key = words[index + 1]
        if key in WIRE_STARTS:
            index = read_wiring(design, words, index + 1, name, group, special, rule)
        elif special and key in ("RECT", "POLYGON"):
            layer = words[index + 2]
            corners, index = read_points(words, skip_mask(words, index + 3))
            design.add(group, layer, bounding(corners), name, key.lower())
        elif special and key == "VIA":
            via = words[index + 2]
            index = skip_mask(words, index + 3)
            orient = words[index]
            locations, index = read_points(words, index + 1)
            for location in locations:
                add_via(design, group, via, orient, location, name)
        elif key in ("SUBNET", "SHIELD", "VPIN"):
            raise Unreadable(f"net {name}: + {key} is not read")
        else:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            if "(" in words[index + 2:end]:
                raise Unreadable(f"net {name}: + {key} with points is not read")
            index = end


def read_pin(design, words):
    pin = {"name": words[1], "net": None, "layer": None, "box": None, "location": None,
           "supply": False, "shapes": []}
    port = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = words[index]
        elif key == "USE":
            pin["supply"] = words[index] in ("POWER", "GROUND")
        elif key == "PORT":
            port = []
        elif key in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2
            corners, index = read_points(words, index)
            rect = bounding(corners)
            port.append((layer, rect))
            if pin["layer"] is None:
                pin["layer"] = layer
                pin["box"] = list(rect)
        elif key == "VIA":
            via = words[index]
            index += 1
            while words[index] != "(":
                index += 2
            (location,), index = read_points(words, index)
            port += [(layer, turn(rect, "N", *location)) for layer, rect in design.via(via)[0]]
        elif key in ("PLACED", "FIXED", "COVER"):
            location, _, index = read_point(words, index, None)
            orient = words[index]
            if pin["location"] is None:
                pin["location"] = location
            pin["shapes"] += [(layer, turn(rect, orient, *location)) for layer, rect in port]
            port = []
    for layer, rect in pin["shapes"]:
        design.add("supply pin" if pin["supply"] else "pin", layer, rect, f"pin {pin['name']}", "shape")
    design.pins[pin["name"]] = pin


def read_rule(design, words):
    rule = {}
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "LAYER":
            layer = words[index + 2]
            options = {}
            index += 3
            while index < len(words) and words[index] != "+":
                options[words[index]] = words[index + 1]
                index += 2
            width = int(options["WIDTH"])
            rule[layer] = (width, int(options["WIREEXT"]) if "WIREEXT" in options else width / 2)
        else:
            index += 1
    design.rules[words[1]] = rule


def read_fill(design, words):
    if words[1] == "LAYER":
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] in ("RECT", "POLYGON"):
                corners, index = read_points(words, index + 1)
                design.add("fill", layer, bounding(corners), "fill", "fill")
            else:
                index += 1
    elif words[1] == "VIA":
        index = 3
        while index < len(words) and words[index] != "(":
            index += 1
        locations, _ = read_points(words, index)
        for location in locations:
            add_via(design, "fill", words[2], "N", location, "fill")


def add_cell_shapes(design):
    library = design.library
    for name, (master, location, orient) in design.components.items():
        shapes = [(layer, rect) for layer, rect in library.geometry.get(master, []) if layer in design.kept]
        if not shapes or location is None:
            continue
        width, height = (design.scale(value) for value in library.sizes[master])
        outline = turn((0, 0, width, height), orient)
        dx, dy = location[0] - outline[0], location[1] - outline[1]
        for layer, rect in shapes:
            design.add("cell", layer, turn(tuple(design.scale(value) for value in rect), orient, dx, dy),
                       name, master)


def read_def(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF: {error}")
    design = Design(library)
    sections = {}
    declared = {}
    for name in ("NONDEFAULTRULES", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match and re.search(rf"^{name}\s", text, re.M):
            raise Unreadable(f"DEF {path}: {name} has no END {name}")
        sections[name] = match.group(2) if match else ""
        declared[name] = int(match.group(1)) if match else 0
    header = text.split("\nCOMPONENTS", 1)[0]
    for words in statements(header):
        if words[0] == "UNITS":
            design.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            design.die = bounding([(int(x), int(y)) for x, y in points(words)])
        elif words[0] == "ROW":
            design.rows.append(words)
        elif words[0] == "TRACKS":
            design.tracks.append(words)
    if design.dbu is None or design.die is None or not design.rows:
        raise Unreadable(f"DEF {path}: no units, die area or rows")
    if "STYLES" in header.split():
        raise Unreadable(f"DEF {path}: wire styles are not read")

    for words in statements(sections["NONDEFAULTRULES"]):
        if words[0] == "-":
            read_rule(design, words)

    for words in statements(sections["VIAS"]):
        if words[0] == "-":
            design.def_vias[words[1]] = words[2:]

    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design.components[name] = (master, location, orient)
    add_cell_shapes(design)

    for words in statements(sections["PINS"]):
        if words[0] == "-":
            read_pin(design, words)

    special_nets = 0
    for words in statements(sections["SPECIALNETS"]):
        if words[0] == "-":
            read_net(design, words, True)
            special_nets += 1

    for words in statements(sections["NETS"]):
        if words[0] == "-" and words[1] != "MUSTJOIN":
            read_net(design, words, False)

    fills = 0
    for words in statements(sections["FILLS"]):
        if words[0] == "-":
            read_fill(design, words)
            fills += 1

    found = {"COMPONENTS": len(design.components), "PINS": len(design.pins), "SPECIALNETS": special_nets,
             "NETS": len(design.nets), "FILLS": fills}
    for name, count in found.items():
        if count != declared[name]:
            raise Unreadable(f"DEF {path}: {count} {name} read, {declared[name]} declared")
    return design


# ----------------------------------------------------------------------------
# Geometry functions
# ----------------------------------------------------------------------------

def core_box(design):
    xs0, ys0, xs1, ys1 = [], [], [], []
    for words in design.rows:
        x, y = int(words[3]), int(words[4])
        count = int(words[7])
        step = int(words[11]) if len(words) > 11 else 0
        xs0.append(x)
        ys0.append(y)
        xs1.append(x + count * step)
        ys1.append(y)
    row_height = sorted({y for y in ys1})
    pitch = min(b - a for a, b in zip(row_height, row_height[1:])) if len(row_height) > 1 else 0
    return (min(xs0), min(ys0), max(xs1), max(ys1) + pitch)


def row_area_um2(design):
    area = 0.0
    for words in design.rows:
        if words[2] not in design.library.sites:
            raise Unreadable(f"no LEF size for site {words[2]}")
        width, height = design.library.sites[words[2]]
        area += int(words[7]) * int(words[9]) * width * height
    return area


def area_um2(design):
    cells = 0.0
    fill = 0.0
    macros = 0.0
    sizes = design.library.sizes
    for master, _, _ in design.components.values():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        elif matches(master, FILL_MASTERS):
            fill += width * height
        else:
            cells += width * height
    return cells, fill, macros


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(pattern.replace("*", ".*"), plain) for pattern in patterns)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_outline(result, settings, design, stage):
    dbu = design.dbu
    x0, y0, x1, y1 = core_box(design)
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = width / height
    if "core_fixed" in settings:
        check_fixed_outline(result, settings, design, stage, (x0, y0, x1, y1))
    else:
        target = float(settings["core_aspect"])
        result.report(f"{stage} outline", abs(aspect - target) <= ASPECT_TOLERANCE,
                      f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (target {target})")
    cells, fill, macros = area_um2(design)
    core = width * height
    return 100.0 * (cells + macros) / core, 100.0 * fill / core, width, height


def check_fixed_outline(result, settings, design, stage, core):
    # The slot gives the core, so its size is held exactly, and the die is
    # the core with the margin on every side.
    dbu = design.dbu
    fixed_width, fixed_height = (float(value) for value in settings["core_fixed"])
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = core
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    die_width = (design.die[2] - design.die[0]) / dbu
    die_height = (design.die[3] - design.die[1]) / dbu
    left, bottom = (x0 - design.die[0]) / dbu, (y0 - design.die[1]) / dbu
    right, top = (design.die[2] - x1) / dbu, (design.die[3] - y1) / dbu
    core_ok = abs(width - fixed_width) < 0.5 / dbu and abs(height - fixed_height) < 0.5 / dbu
    die_ok = (abs(die_width - fixed_width - 2 * margin) < 0.5 / dbu
              and abs(die_height - fixed_height - 2 * margin) < 0.5 / dbu
              and max(abs(edge - margin) for edge in (left, bottom, right, top)) < 0.5 / dbu)
    target_aspect = fixed_width / fixed_height
    shape = "square" if abs(target_aspect - 1) < 1e-9 else f"aspect {target_aspect:.3f}"
    result.report(f"{stage} outline", core_ok and abs(width / height - target_aspect) <= ASPECT_TOLERANCE,
                  f"core {width:.3f} x {height:.3f} um, aspect {width / height:.3f} "
                  f"(fixed {fixed_width:.3f} x {fixed_height:.3f} um, {shape})")
    result.report(f"{stage} die", die_ok,
                  f"die {die_width:.3f} x {die_height:.3f} um, margins {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um "
                  f"(core and {margin} um on each side: {fixed_width + 2 * margin:.3f} x {fixed_height + 2 * margin:.3f} um)")


def check_fill(result, design):
    cells, fill, _ = area_um2(design)
    rows = row_area_um2(design)
    empty = rows - cells - fill
    result.report("rows filled", abs(empty) <= 1e-6 * rows,
                  f"{rows:.1f} um2 of rows hold {cells:.1f} um2 of cells and {fill:.1f} um2 of fill"
                  + ("" if abs(empty) <= 1e-6 * rows else f", {empty:.3f} um2 left over"))


def check_macros(result, settings, design):
    dbu = design.dbu
    sizes = design.library.sizes
    die_centre = (design.die[0] + design.die[2]) / 2
    channel = float(settings["channel_width"]) * dbu
    macros = {}
    for name, (master, location, orient) in design.components.items():
        if master.startswith("fakeram"):
            if location is None:
                result.report("macro placed", False, f"{name} has no location")
                continue
            width, height = (value * dbu for value in sizes[master])
            macros[name] = (master, location[0], location[1], location[0] + width, location[1] + height, orient)
    line = "centre line"
    if "core_fixed" in settings and macros:
        # A core that the slot gives need not have the spine at its centre,
        # so the fields are split at the spine, the widest gap between columns.
        die_centre, spine = spine_centre(macros.values())
        line = "spine centre"
        print(f"INFO spine from x {spine[0] / dbu:.2f} to {spine[1] / dbu:.2f} um, {(spine[1] - spine[0]) / dbu:.2f} um wide")

    for table, (master, field) in TABLES.items():
        banks = [name for name, macro in macros.items() if table in name and macro[0] == master]
        result.report(f"{table} banks", len(banks) == 4, f"{len(banks)} of {master} found")
        wrong = [name for name in banks if macros[name][5] not in UPRIGHT]
        result.report(f"{table} upright", not wrong, "all R0 or MY" if not wrong else f"turned: {wrong}")
        outside = []
        for name in banks:
            centre = (macros[name][1] + macros[name][3]) / 2
            if (field == "west") != (centre < die_centre):
                outside.append(name)
        result.report(f"{table} field", not outside, f"{field} field" if not outside else f"in the wrong field: {outside}")

    lht = [macro for name, macro in macros.items() if "u_lht" in name]
    ltc = [macro for name, macro in macros.items() if "u_ltc" in name]
    if lht and ltc:
        lht_gap = min(abs((m[1] + m[3]) / 2 - die_centre) for m in lht) / dbu
        ltc_gap = min(abs((m[1] + m[3]) / 2 - die_centre) for m in ltc) / dbu
        result.report("LHT nearest the spine", lht_gap < ltc_gap,
                      f"LHT {lht_gap:.1f} um and LTC {ltc_gap:.1f} um from the {line}")
        lht_pins = [m[1] if m[5] == "N" else m[3] for m in lht]
        ltc_pins = [m[1] if m[5] == "N" else m[3] for m in ltc]
        hop = max(abs(a - b) for a in lht_pins for b in ltc_pins) / dbu
        result.report("L4 hop", hop <= L4_HOP_UM, f"farthest LHT to LTC pin edge {hop:.1f} um (limit {L4_HOP_UM})")

    # Pins face a channel: nothing within a channel width on the pin side
    blocked = []
    for name, (master, left, bottom, right, top, orient) in macros.items():
        if orient not in UPRIGHT:
            continue
        for other, (_, o_left, o_bottom, o_right, o_top, _) in macros.items():
            if other == name or o_top <= bottom or o_bottom >= top:
                continue
            if orient == "N" and o_right <= left and left - o_right < channel - 1:
                blocked.append(name)
            if orient == "FN" and o_left >= right and o_left - right < channel - 1:
                blocked.append(name)
    result.report("pins face channels", not blocked,
                  "every pin edge faces a full channel" if not blocked else f"pin edge blocked: {sorted(set(blocked))}")
    return macros


def spine_centre(macros):
    spans = sorted((left, right) for _, left, _, right, _, _ in macros)
    merged = [list(spans[0])]
    for left, right in spans[1:]:
        if left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    if len(merged) < 2:
        raise Unreadable("the macros leave no gap between columns")
    gap = max(((a[1], b[0]) for a, b in zip(merged, merged[1:])), key=lambda pair: pair[1] - pair[0])
    return (gap[0] + gap[1]) / 2, gap


def check_keepouts(result, settings, design, macros):
    halo = float(settings["macro_halo"]) * design.dbu
    sizes = design.library.sizes
    inside = []
    for name, (master, location, _) in design.components.items():
        if master.startswith("fakeram") or location is None:
            continue
        width, height = (value * design.dbu for value in sizes[master])
        left, bottom = location
        right, top = left + width, bottom + height
        for _, m_left, m_bottom, m_right, m_top, _ in macros.values():
            if left < m_right + halo - 1 and right > m_left - halo + 1 and bottom < m_top + halo - 1 and top > m_bottom - halo + 1:
                inside.append(name)
                break
    result.report("macro keep-outs", not inside,
                  f"no cell within {settings['macro_halo']} um of a macro" if not inside
                  else f"{len(inside)} cells inside, first {inside[0]}")


def check_pins(result, settings, design):
    x0, y0, x1, y1 = design.die
    centre = (x0 + x1) / 2
    wrong = []
    layers = []
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        if pin["location"] is None or pin["box"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        if matches(name, NORTH):
            side, layer = y >= y1 - 1000, settings["pin_layer_ns"]
        elif matches(name, SOUTH):
            side, layer = y <= y0 + 1000, settings["pin_layer_ns"]
        elif matches(name, WEST):
            side, layer = x <= x0 + 1000, settings["pin_layer_west"]
        else:
            wrong.append(f"{name} belongs to no edge")
            continue
        if not side:
            wrong.append(f"{name} at ({x / design.dbu:.2f}, {y / design.dbu:.2f})")
        if pin["layer"] != layer:
            layers.append(f"{name} on {pin['layer']}")
    result.report("pin sides", not wrong, f"{len(design.pins)} pins on their edges" if not wrong
                  else f"{len(wrong)} off their edge: {wrong[:5]}")
    result.report("pin layers", not layers, "north and south on "
                  f"{settings['pin_layer_ns']}, west on {settings['pin_layer_west']}" if not layers else f"{layers[:5]}")
    off = []
    for name in ("clk", "rst_n"):
        pin = design.pins.get(name)
        if pin is None or pin["location"] is None or abs(pin["location"][0] - centre) > CENTRE_TOLERANCE * (x1 - x0):
            off.append(name)
    result.report("clock and reset at north centre", not off, "within 2% of the centre" if not off else f"off centre: {off}")

    for edge, setting, patterns in (("north", "pin_region_north", ("lu_*",)), ("south", "pin_region_south", SOUTH)):
        if setting not in settings:
            continue
        low, high = (float(value) for value in settings[setting])
        outside = []
        count = 0
        for name, pin in design.pins.items():
            if pin["supply"] or pin["location"] is None or not matches(name, patterns):
                continue
            count += 1
            x = (pin["location"][0] - x0) / design.dbu
            if not low - 1e-3 <= x <= high + 1e-3:
                outside.append(f"{name} at x {x:.2f}")
        result.report(f"{edge} pin span", count > 0 and not outside,
                      f"{count} pins within x {low} to {high} um" if count and not outside
                      else (f"no {edge} pin found" if not count else f"{len(outside)} outside x {low} to {high} um: {outside[:5]}"))


def check_layers(result, settings, design, routed):
    order = design.library.order
    top_name = settings["max_signal_layer"]
    if top_name not in order:
        raise Unreadable(f"max_signal_layer {top_name} is not in the LEF")
    top = order.index(top_name)
    signal = collections.Counter()
    high = collections.Counter()
    for (group, layer), count in design.counts.items():
        if group == "signal":
            signal[layer] += count
        if group in ("signal", "pin") and order.index(layer) > top:
            high[layer] += count
    total = sum(signal.values())
    print("INFO signal shapes: " + (", ".join(f"{layer} {signal[layer]}" for layer in order if layer in signal)
                                    or "none"))
    if high:
        first = next((shape for shape in design.shapes
                      if shape[2] in ("signal", "pin") and order.index(shape[0]) > top), None)
        detail = (f"{sum(high.values())} signal shapes above {top_name} "
                  f"({', '.join(f'{layer} {count}' for layer, count in high.items())})"
                  + (f", first {first[3]} {first[4]}" if first else ""))
    elif routed and total == 0:
        detail = "no signal routing read"
    else:
        detail = f"top signal layer {top_name}, {total} signal shapes read"
    result.report("signal layers", top_name == RESERVED_LAYER and not high and (total > 0 or not routed), detail)


def check_m7(result, settings, design):
    dbu = design.dbu
    pitch = round(float(settings["m7_pitch"]) * dbu)
    first = round(float(settings["m7_first_track"]) * dbu)
    period = int(settings["m7_reserve_period"]) * pitch
    phase = first + int(settings["m7_reserved_index"]) * pitch
    clearance = round((float(settings["m7_width"]) / 2 + float(settings["m7_spacing"])) * dbu)
    x0 = design.die[0]

    def hits(left, right):
        k = math.floor((left - x0 - phase - clearance) / period)
        while True:
            track = x0 + phase + k * period
            if track - clearance >= right:
                return None
            if right > track - clearance and left < track + clearance:
                return track
            k += 1

    kinds = collections.Counter()
    bad = []
    for layer, (left, _, right, _), group, owner, what in design.shapes:
        if layer != RESERVED_LAYER:
            continue
        kinds[f"{group} {what.split()[0]}"] += 1
        track = hits(left, right)
        if track is not None:
            bad.append(f"{owner} {what} on track {track / dbu:.3f} (x {left / dbu:.3f} to {right / dbu:.3f})")
    shapes = sum(kinds.values())
    print(f"INFO {RESERVED_LAYER} shapes: " + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
                                             or "none"))
    result.report(f"{RESERVED_LAYER} shapes off reserved tracks", not bad and shapes > 0,
                  f"{shapes} shapes, none within {clearance / dbu:.3f} um of a reserved track" if not bad and shapes
                  else (f"{len(bad)} on reserved tracks: {'; '.join(bad[:4])}" if bad
                        else f"no {RESERVED_LAYER} shape read"))

    reserved = []
    laid = 0
    for words in design.tracks:
        if words[1] != "X" or words[-1] != RESERVED_LAYER:
            continue
        start, count, step = int(words[2]), int(words[4]), int(words[6])
        laid += count
        for index in range(count):
            offset = (start + index * step - x0 - phase) % period
            if offset == 0:
                reserved.append(start + index * step)
                break
    result.report(f"{RESERVED_LAYER} tracks", laid > 0 and not reserved,
                  f"{laid} tracks, none on a reserved position" if laid and not reserved
                  else ("no tracks" if not laid else f"track on reserved x {reserved[0] / dbu:.3f}"))


def scan_stops(design, masters, net):
    # Scan inputs and output ports that a net reaches through buffers and
    # inverters, each with the masters of the cells passed on the way
    stops = []
    paths = {net: []}
    queue = [net]
    while queue:
        current = queue.pop()
        for component, pin in design.nets.get(current, []):
            if component == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(("PIN", pin, paths[current]))
                continue
            master = masters.get(component, "")
            if pin == "SI" and master.startswith(SCAN_FLOP):
                stops.append((component, pin, paths[current]))
            elif pin == "A" and SCAN_BUFFERS.match(master):
                output = design.comp_pins.get((component, "Y"))
                if output is not None and output not in paths:
                    paths[output] = paths[current] + [master]
                    queue.append(output)
    return stops


def check_chains(result, settings, design, used_spares=frozenset()):
    count = int(settings["scan_chain_count"])
    masters = {name: master for name, (master, _, _) in design.components.items()}
    flops = {name for name, master in masters.items() if master.startswith(SCAN_FLOP)}
    # Spare flops stay off the chains, their inputs tied, until a change
    # makes them registers.
    spares = set()
    if "spare_prefix" in settings:
        spares = {name for name in flops if name.startswith(settings["spare_prefix"])} - used_spares
        flops -= spares
    chained = set()
    lengths = []
    problems = []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = design.pins.get(port, {}).get("net")
        length = 0
        buffers = inverters = 0
        last = port
        ending = f"breaks at the unconnected QN of {last}" if net is None else None
        while ending is None:
            stops = scan_stops(design, masters, net)
            if len(stops) != 1:
                ending = (f"breaks after {last} at net {net}" if not stops
                          else f"forks after {last} to {' and '.join(name for name, _, _ in stops[:3])}")
                break
            component, pin, passed = stops[0]
            inverted = sum(1 for master in passed if master.startswith(("INV", "CKINV")))
            inverters += inverted
            buffers += len(passed) - inverted
            if component == "PIN":
                ending = pin
                break
            if component in chained:
                ending = f"reaches {component} a second time"
                break
            chained.add(component)
            length += 1
            last = component
            net = design.comp_pins.get((component, "QN"))
            if net is None:
                ending = f"breaks at the unconnected QN of {last}"
        print(f"INFO chain {chain:2d}: {length:4d} scan flops, {buffers:3d} buffers, {inverters:3d} inverters, "
              f"{port} to {ending}")
        if ending != f"scan_out[{chain}]":
            problems.append(f"chain {chain} {'ends at ' if ending.startswith('scan_out') else ''}{ending}")
        elif matches(last, settings["scan_sync_first"]):
            problems.append(f"chain {chain} ends on synchronizer flop {last}")
        lengths.append(length)
    result.report("scan chains", not problems,
                  f"{count} chains intact from scan_in to scan_out" if not problems
                  else f"{len(problems)} of {count} broken: {'; '.join(problems[:4])}")
    missing = flops - chained
    if spares:
        stitched = sorted(spares & chained)
        result.report("scan coverage", not missing and not stitched,
                      f"{len(chained)} of {len(flops)} scan flops on chains, {len(spares)} spare flops off them"
                      if not missing and not stitched
                      else "; ".join(part for part in (f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}"
                                                       if missing else "",
                                                       f"{len(stitched)} spare flops on chains, first {stitched[0]}"
                                                       if stitched else "") if part))
    else:
        result.report("scan coverage", not missing, f"{len(chained)} of {len(flops)} scan flops on chains"
                      if not missing else f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        limit = float(settings["scan_balance_pct"])
        result.report("scan balance", spread <= limit,
                      f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% (limit {limit}%)")
    else:
        result.report("scan balance", False, "no chain length read")


def read_spare_flops(path, design):
    if path is None:
        return frozenset()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"spare map: {error}")
    names = set()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        master = design.components.get(fields[0], (None,))[0]
        if master is not None and master.startswith(SCAN_FLOP):
            names.add(fields[0])
    if not names:
        raise Unreadable(f"{path}: no spare flop of the layout in the map")
    print(f"INFO spare flops of the map: {', '.join(sorted(names))}")
    return frozenset(names)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed itp to its floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--variant", help="a derivative's settings, which replace values of --settings")
    parser.add_argument("--floorplan", default="build/pnr/1_floorplan.def")
    layouts = parser.add_mutually_exclusive_group()
    layouts.add_argument("--placed", help="placed DEF (build/pnr/9_detail_place.def when no layout is given)")
    layouts.add_argument("--routed", help="routed DEF with fill")
    parser.add_argument("--spare-map", help="map of a spare-cell change, whose spare flops must be on chains")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()
    routed = arguments.routed is not None
    stage = "routed" if routed else "placed"
    layout_path = arguments.routed if routed else (arguments.placed or "build/pnr/9_detail_place.def")

    result = Result()
    try:
        settings = read_settings(arguments.settings, arguments.variant)
        library = read_lef(arguments.lef_dir)
        floorplan = read_def(arguments.floorplan, library)
        layout = read_def(layout_path, library)

        utilization, _, width, height = check_outline(result, settings, floorplan, "floorplan")
        if "core_fixed" in settings:
            print(f"INFO starting utilization {utilization:.2f}% of a {width:.2f} x {height:.2f} um core, "
                  "not held for a fixed core")
        else:
            target = 100.0 * float(settings["core_utilization"])
            result.report("starting utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
                          f"{utilization:.2f}% of a {width:.2f} x {height:.2f} um core (target {target:.0f}%)")
        layout_utilization, fill, _, _ = check_outline(result, settings, layout, stage)
        if routed:
            # Fill takes every free site, so the routed figure is given
            # without it and the fill is held to the rows instead.
            print(f"INFO routed utilization {layout_utilization:.2f}% of the core in cells and macros, "
                  f"{layout_utilization + fill:.2f}% with fill")
            check_fill(result, layout)
        else:
            print(f"INFO placed utilization {layout_utilization:.2f}%")
        if layout.die != floorplan.die:
            result.report("outline kept", False, f"the {stage} die differs from the floorplan")

        macros = check_macros(result, settings, layout)
        check_keepouts(result, settings, layout, macros)
        check_pins(result, settings, layout)
        check_layers(result, settings, layout, routed)
        check_m7(result, settings, layout)
        check_chains(result, settings, layout, read_spare_flops(arguments.spare_map, layout))
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL unreadable: {error}")
        print(f"{result.passed} passed, {result.failed + 1} failed")
        return 2

    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
