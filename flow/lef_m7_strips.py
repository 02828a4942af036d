#!/usr/bin/env python3
# ============================================================================
# lef_m7_strips.py
# Abstract LEF with the reserved M7 tracks opened
# ============================================================================

import argparse
import re
import sys

LAYER = "M7"


def read_settings(path):
    values = dict(re.findall(r"^set\s+(m7_\w+)\s+(\S+)", open(path).read(), re.M))
    needed = ["m7_pitch", "m7_first_track", "m7_width", "m7_spacing", "m7_reserve_period", "m7_reserved_index"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return values


def to_dbu(text, units):
    return round(float(text) * units)


def to_microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def openings(settings, units, width):
    """Keep-out slabs [left, right) of every reserved track within the macro."""
    pitch = to_dbu(settings["m7_pitch"], units)
    period = int(settings["m7_reserve_period"]) * pitch
    first = to_dbu(settings["m7_first_track"], units) + int(settings["m7_reserved_index"]) * pitch
    clearance = to_dbu(settings["m7_width"], units) // 2 + to_dbu(settings["m7_spacing"], units)
    slabs = []
    track = first
    while track - clearance < width:
        slabs.append((track - clearance, track + clearance))
        track += period
    return slabs


def cut(rect, slabs):
    """Pieces of a rectangle that lie outside every slab."""
    left, bottom, right, top = rect
    pieces = []
    start = left
    for slab_left, slab_right in slabs:
        if slab_right <= start or slab_left >= right:
            continue
        if slab_left > start:
            pieces.append((start, bottom, slab_left, top))
        start = max(start, slab_right)
    if start < right:
        pieces.append((start, bottom, right, top))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Cut the reserved M7 tracks out of a block abstract's obstruction.")
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--macro", default="itp")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lines = open(arguments.lef).read().splitlines()
    except (OSError, ValueError) as error:
        print(f"lef_m7_strips: {error}", file=sys.stderr)
        return 1

    units = None
    width = None
    for line in lines:
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(float(words[2]))
        elif words[:1] == ["SIZE"] and len(words) >= 4:
            width = to_dbu(words[1], units or 1000)
    if units is None or width is None:
        print(f"lef_m7_strips: no units or macro size in {arguments.lef}", file=sys.stderr)
        return 1
    slabs = openings(settings, units, width)

    # Rewrite the M7 rectangles of the OBS block and nothing else
    output = []
    in_macro = in_obstruction = on_layer = False
    before = after = 0
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:2] == ["MACRO", arguments.macro]:
            in_macro = True
        elif in_macro and words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = on_layer = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            on_layer = words[1] == LAYER
        elif on_layer and words[:1] == ["RECT"]:
            rect = tuple(to_dbu(word, units) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            before += 1
            for piece in cut(rect, slabs):
                output.append(f"{indent}RECT  {' '.join(to_microns(value, units) for value in piece)} ;")
                after += 1
            continue
        output.append(line)

    if not before:
        print(f"lef_m7_strips: no {LAYER} obstruction in {arguments.lef}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"{arguments.out}: {before} {LAYER} obstruction rectangles cut into {after}, "
          f"{len(slabs)} reserved tracks opened")
    return 0


if __name__ == "__main__":
    sys.exit(main())
