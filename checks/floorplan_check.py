#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Floorplan, pin, scan and M7 targets of a placed itp
# ============================================================================

import argparse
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
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    try:
        text = open(path).read()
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
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        raise Unreadable(f"no LEF files in {lef_dir}")
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.special = []
        self.wires = []
        self.nets = {}
        self.comp_pins = {}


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


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF: {error}")
    design = Design()
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    header = text.split("\nCOMPONENTS", 1)[0]
    for words in statements(header):
        if words[0] == "UNITS":
            design.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            corners = [(int(x), int(y)) for x, y in points(words)]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            design.rows.append(words)
        elif words[0] == "TRACKS":
            design.tracks.append(words)
    if design.dbu is None or design.die is None or not design.rows:
        raise Unreadable(f"DEF {path}: no units, die area or rows")

    for words in statements(sections["VIAS"]):
        if words[0] == "-":
            design.vias[words[1]] = words[2:]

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

    for words in statements(sections["PINS"]):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "layer": None, "box": None, "location": None, "net": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                corners = points(words[index + 2:index + 10])
                pin["box"] = [int(value) for corner in corners[:2] for value in corner]
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design.pins[pin["name"]] = pin

    for target, body in ((design.special, sections["SPECIALNETS"]), (design.wires, sections["NETS"])):
        for words in statements(body):
            if words[0] != "-":
                continue
            if body is sections["NETS"]:
                net = words[1]
                connections = []
                index = 2
                while index < len(words) and words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                design.nets[net] = connections
                for component, pin_name in connections:
                    if component != "PIN":
                        design.comp_pins[(component, pin_name)] = net
            read_routes(words, target, body is sections["SPECIALNETS"])
    return design


def read_routes(words, target, special):
    index = 0
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            width = int(words[index + 2]) if special and words[index + 2].isdigit() else 0
            last = None
            index += 2
            continue
        if word == "(" and layer:
            x = words[index + 1]
            y = words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                target.append((layer, width, last, (x, y)))
            last = (x, y)
            index += 4
            continue
        if layer and last is not None and re.match(r"^[A-Za-z_]", word) and word not in ("+", "SHAPE", "STYLE", "MASK", "RECT", "VIRTUAL"):
            target.append((layer, "via", word, last))
        index += 1


# ----------------------------------------------------------------------------
# Geometry helpers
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


def area_um2(design, sizes, macros_only=None):
    cells = 0.0
    macros = 0.0
    for master, _, _ in design.components.values():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(pattern.replace("*", ".*"), plain) for pattern in patterns)


def via_rects(design, via, layer):
    spec = design.vias.get(via)
    if spec is None:
        return None
    rects = []
    words = spec
    if "VIARULE" in words:
        keys = {}
        index = 0
        while index < len(words):
            if words[index] == "+":
                keys[words[index + 1]] = words[index + 2:index + 6]
            index += 1
        layers = keys.get("LAYERS", [])
        if layer not in layers[:3]:
            return []
        cut_x, cut_y = (int(value) for value in keys["CUTSIZE"][:2])
        space_x, space_y = (int(value) for value in keys["CUTSPACING"][:2])
        rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"])[:2])
        enclosure = [int(value) for value in keys["ENCLOSURE"][:4]]
        offset = [int(value) for value in keys.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        origin = [int(value) for value in keys.get("ORIGIN", ["0", "0"])[:2]]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        if layer == layers[2]:
            ex, ey, dx, dy = enclosure[2], enclosure[3], offset[2], offset[3]
        elif layer == layers[0]:
            ex, ey, dx, dy = enclosure[0], enclosure[1], offset[0], offset[1]
        else:
            ex, ey, dx, dy = 0, 0, 0, 0
        cx, cy = origin[0] + dx, origin[1] + dy
        rects.append((cx - width // 2 - ex, cy - height // 2 - ey, cx + width // 2 + ex, cy + height // 2 + ey))
        return rects
    index = 0
    while index < len(words):
        if words[index] in ("RECT", "POLYGON") and words[index + 1] == layer:
            corners = points(words[index + 2:index + 10])
            xs = [int(x) for x, _ in corners]
            ys = [int(y) for _, y in corners]
            rects.append((min(xs), min(ys), max(xs), max(ys)))
        index += 1
    return rects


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


def check_outline(result, settings, design, sizes, stage):
    dbu = design.dbu
    x0, y0, x1, y1 = core_box(design)
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = width / height
    target = float(settings["core_aspect"])
    result.report(f"{stage} outline", abs(aspect - target) <= ASPECT_TOLERANCE,
                  f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (target {target})")
    cells, macros = area_um2(design, sizes)
    utilization = 100.0 * (cells + macros) / (width * height)
    return utilization, width, height


def check_macros(result, settings, design, sizes):
    dbu = design.dbu
    die_centre = (design.die[0] + design.die[2]) / 2
    halo = float(settings["macro_halo"]) * dbu
    channel = float(settings["channel_width"]) * dbu
    macros = {}
    for name, (master, location, orient) in design.components.items():
        if master.startswith("fakeram"):
            if location is None:
                result.report("macro placed", False, f"{name} has no location")
                continue
            width, height = (value * dbu for value in sizes[master])
            macros[name] = (master, location[0], location[1], location[0] + width, location[1] + height, orient)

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
                      f"LHT {lht_gap:.1f} um and LTC {ltc_gap:.1f} um from the centre line")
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


def check_keepouts(result, settings, design, sizes, macros):
    halo = float(settings["macro_halo"]) * design.dbu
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
        if name in ("VDD", "VSS"):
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


def check_layers(result, settings, design):
    top = LAYER_ORDER.index(settings["max_signal_layer"])
    high = [layer for layer, *_ in design.wires if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    high += [pin["layer"] for pin in design.pins.values()
             if pin["layer"] and pin["name"] not in ("VDD", "VSS") and LAYER_ORDER.index(pin["layer"]) > top]
    result.report("signal layers", settings["max_signal_layer"] == "M7" and not high,
                  f"top signal layer {settings['max_signal_layer']}, {len(design.wires)} signal segments read"
                  if not high else f"{len(high)} signal shapes above M7")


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

    bad = []
    shapes = 0
    for layer, width, start, end in design.special + design.wires:
        if layer != "M7":
            continue
        if width == "via":
            rects = via_rects(design, start, "M7")
            if rects is None:
                bad.append(f"via {start} not defined")
                continue
            for rect in rects:
                shapes += 1
                track = hits(end[0] + rect[0], end[0] + rect[2])
                if track is not None:
                    bad.append(f"via {start} at x {end[0] / dbu:.3f}")
            continue
        shapes += 1
        half = width // 2
        left = min(start[0], end[0]) - half
        right = max(start[0], end[0]) + half
        track = hits(left, right)
        if track is not None:
            bad.append(f"wire at x {left / dbu:.3f}-{right / dbu:.3f} on track {track / dbu:.3f}")
    for pin in design.pins.values():
        if pin["layer"] == "M7" and pin["box"] and pin["location"]:
            shapes += 1
            left = pin["location"][0] + min(pin["box"][0], pin["box"][2])
            right = pin["location"][0] + max(pin["box"][0], pin["box"][2])
            if hits(left, right) is not None:
                bad.append(f"pin {pin['name']}")
    result.report("M7 shapes off reserved tracks", not bad and shapes > 0,
                  f"{shapes} M7 shapes, none within {clearance / dbu:.3f} um of a reserved track" if not bad and shapes
                  else (f"{len(bad)} on reserved tracks: {bad[:4]}" if bad else "no M7 shape read"))

    reserved = []
    laid = 0
    for words in design.tracks:
        if words[1] != "X" or words[-1] != "M7":
            continue
        start, count, step = int(words[2]), int(words[4]), int(words[6])
        laid += count
        for index in range(count):
            offset = (start + index * step - x0 - phase) % period
            if offset == 0:
                reserved.append(start + index * step)
                break
    result.report("M7 tracks", laid > 0 and not reserved,
                  f"{laid} M7 tracks, none on a reserved position" if laid and not reserved
                  else ("no M7 tracks" if not laid else f"track on reserved x {reserved[0] / dbu:.3f}"))


def check_chains(result, settings, design):
    count = int(settings["scan_chain_count"])
    flops = {name for name, (master, _, _) in design.components.items() if master.startswith("SDFH")}
    masters = {name: master for name, (master, _, _) in design.components.items()}
    chained = set()
    lengths = []
    problems = []
    for chain in range(count):
        net = design.pins.get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        last = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            connections = design.nets.get(net, [])
            if ("PIN", f"scan_out[{chain}]") in connections:
                break
            step = None
            for component, pin in connections:
                if component == "PIN":
                    continue
                master = masters.get(component, "")
                if pin == "SI" and master.startswith("SDFH"):
                    step = (component, "QN", True)
                    break
                if pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                    step = (component, "Y", False)
            if step is None:
                problems.append(f"chain {chain} breaks at net {net}")
                net = None
                break
            component, output, is_flop = step
            if is_flop:
                if component in chained:
                    problems.append(f"{component} on two chains")
                chained.add(component)
                length += 1
                last = component
            net = design.comp_pins.get((component, output))
        if net is None:
            if not any(p.startswith(f"chain {chain} ") for p in problems):
                problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif last and matches(last, settings["scan_sync_first"]):
            problems.append(f"chain {chain} ends on synchronizer flop {last}")
        lengths.append(length)
    result.report("scan chains", not problems and len(lengths) == count,
                  f"{count} chains from scan_in to scan_out" if not problems else f"{problems[:4]}")
    missing = flops - chained
    result.report("scan coverage", not missing, f"{len(chained)} of {len(flops)} scan flops on chains"
                  if not missing else f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        limit = float(settings["scan_balance_pct"])
        result.report("scan balance", spread <= limit,
                      f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% (limit {limit}%)")
    else:
        result.report("scan balance", False, "no chain length read")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed itp to its floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", default="build/pnr/1_floorplan.def")
    parser.add_argument("--placed", default="build/pnr/9_detail_place.def")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    result = Result()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef_dir)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)

        utilization, width, height = check_outline(result, settings, floorplan, sizes, "floorplan")
        target = 100.0 * float(settings["core_utilization"])
        result.report("starting utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
                      f"{utilization:.2f}% of a {width:.2f} x {height:.2f} um core (target {target:.0f}%)")
        placed_utilization, _, _ = check_outline(result, settings, placed, sizes, "placed")
        print(f"INFO placed utilization {placed_utilization:.2f}%")
        if placed.die != floorplan.die:
            result.report("outline kept", False, "the placed die differs from the floorplan")

        macros = check_macros(result, settings, placed, sizes)
        check_keepouts(result, settings, placed, sizes, macros)
        check_pins(result, settings, placed)
        check_layers(result, settings, placed)
        check_m7(result, settings, placed)
        check_chains(result, settings, placed)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL unreadable: {error}")
        print(f"{result.passed} passed, {result.failed + 1} failed")
        return 2

    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
