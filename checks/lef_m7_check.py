#!/usr/bin/env python3
# ============================================================================
# lef_m7_check.py
# Reserved M7 tracks of the block abstract
# ============================================================================

import argparse
import bisect
import re
import sys

LAYER = "M7"


class Unreadable(Exception):
    pass


def read_settings(path):
    try:
        values = dict(re.findall(r"^set\s+(m7_\w+)\s+(\S+)", open(path).read(), re.M))
    except OSError as error:
        raise Unreadable(f"settings: {error}")
    needed = ["m7_pitch", "m7_first_track", "m7_width", "m7_spacing", "m7_reserve_period", "m7_reserved_index"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Unreadable(f"settings: {', '.join(missing)} not found in {path}")
    return values


def read_lef(path, macro):
    """Units, macro size and the M7 shapes of its pins and obstruction."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"LEF: {error}")
    units = 1000
    size = None
    shapes = []
    inside = False
    owner = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(float(words[2]))
        elif words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            inside = False
        elif inside and words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif inside and words[0] == "PIN":
            owner = f"pin {words[1]}"
        elif inside and words[0] == "OBS":
            owner = "OBS"
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT" and layer == LAYER:
            try:
                rect = tuple(round(float(word) * units) for word in words[1:5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed rectangle")
            shapes.append((owner, rect))
        elif inside and words[0] in ("POLYGON", "PATH") and layer == LAYER:
            raise Unreadable(f"{path}:{number}: {words[0]} on {LAYER} is not read by this check")
    if size is None:
        raise Unreadable(f"{path}: no macro {macro} with a SIZE")
    return units, size, shapes


def covered(intervals, low, high):
    """True when the sorted intervals cover [low, high] without a gap."""
    reach = low
    for start, end in intervals:
        if start > reach:
            break
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract's M7 shapes to the top's reserved tracks.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--macro", default="itp")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        units, (width, height), shapes = read_lef(arguments.lef, arguments.macro)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2

    pitch = round(float(settings["m7_pitch"]) * units)
    period = int(settings["m7_reserve_period"]) * pitch
    first = round(float(settings["m7_first_track"]) * units)
    reserved_index = int(settings["m7_reserved_index"])
    half_width = round(float(settings["m7_width"]) * units) // 2
    clearance = half_width + round(float(settings["m7_spacing"]) * units)

    tracks = []
    position = first
    while position <= width:
        tracks.append((position, ((position - first) // pitch) % int(settings["m7_reserve_period"]) == reserved_index))
        position += pitch
    reserved = [x for x, is_reserved in tracks if is_reserved]
    kept = [x for x, is_reserved in tracks if not is_reserved]

    def microns(value):
        return f"{value / units:.3f}"

    failed = 0

    # A reserved track and its spacing on either side must be free of every
    # block shape, pins included.
    lefts = sorted((rect[0], rect[2], owner, rect) for owner, rect in shapes)
    starts = [left for left, _, _, _ in lefts]
    widest = max((right - left for left, right, _, _ in lefts), default=0)
    blocked = []
    for x in reserved:
        low, high = x - clearance, x + clearance
        index = bisect.bisect_left(starts, low - widest)
        while index < len(lefts) and lefts[index][0] < high:
            left, right, owner, rect = lefts[index]
            if right > low:
                blocked.append((x, owner, rect))
                break
            index += 1
    if blocked:
        failed += 1
        examples = "; ".join(f"track {microns(x)} under {owner} {' '.join(microns(v) for v in rect)}"
                             for x, owner, rect in blocked[:4])
        print(f"FAIL {LAYER} reserved tracks open: {len(blocked)} of {len(reserved)} covered, {examples}")
    else:
        print(f"PASS {LAYER} reserved tracks open: {len(reserved)} tracks, each with "
              f"{microns(clearance)} um clear on either side of its centre")

    # The block's own tracks must be closed from bottom to top, or the top
    # would route over the block's wires.
    obstructions = sorted(rect for owner, rect in shapes if owner == "OBS")
    obstruction_starts = [rect[0] for rect in obstructions]
    widest = max((rect[2] - rect[0] for rect in obstructions), default=0)
    open_tracks = []
    for x in kept:
        low, high = x - half_width, x + half_width
        index = bisect.bisect_left(obstruction_starts, high - widest)
        spans = []
        while index < len(obstructions) and obstructions[index][0] <= low:
            left, bottom, right, top = obstructions[index]
            if right >= high:
                spans.append((bottom, top))
            index += 1
        if not covered(sorted(spans), 0, height):
            open_tracks.append(x)
    if open_tracks:
        failed += 1
        print(f"FAIL {LAYER} block tracks closed: {len(open_tracks)} of {len(kept)} not covered from 0 to "
              f"{microns(height)} um, first at x {microns(open_tracks[0])}")
    else:
        print(f"PASS {LAYER} block tracks closed: {len(kept)} tracks covered over the full height")

    print(f"INFO {LAYER} shapes read: {len(obstructions)} obstruction, {len(shapes) - len(obstructions)} pin")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
