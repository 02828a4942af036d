#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py
# Which DRC windows of the die the sign-off draws covered
# ==============================================================================
#
# The sign-off DRC runs the deck on a sample of windows of the die, and
# writes each window's shapes to DIR/drc/windowN.gds. This script reads those
# files for one or more draws and names the window of each: the die is cut
# into a grid of cells of at most 10 um a side (23 x 12 for the itp die), and
# a window is the grid cell that holds the largest area of its shapes. The
# shapes are whole (those that touch the window), so the cell that they fill
# is the window; over a macro, only the routing above it is drawn.
#
# Usage (with KLayout's Python module):
#   drc_windows.py --die 227.88 115.02 [--change START.def FINAL.def]
#                  SIGNOFF_DIR [SIGNOFF_DIR ...]
#
# It prints the windows of each draw, the union and what stays unchecked, and
# fails if a draw has no window file, a window file cannot be read or holds no
# shape, or two windows of one draw fall on the same grid cell. With
# --change it also counts the cells of an ECO (those of FINAL that START
# does not have, or has with another master or place) whose origin lies in
# a checked window, the cells whose pin connections differ, and the nets
# whose routing differs. A net counts as checked when one of the wires, vias
# or patches that were added to it or taken from it touches a checked
# window. It fails if either DEF has no NETS section.
# ==============================================================================

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from moved_cells import components  # noqa: E402


def grid_cell(path, width, height, nx, ny):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index)).merged()
        if not region.is_empty():
            regions.append(region)
    if not regions:
        raise ValueError(f"{path}: no shapes")
    best = None
    for i in range(nx):
        for j in range(ny):
            box = db.DBox(i * width / nx, j * height / ny,
                          (i + 1) * width / nx, (j + 1) * height / ny)
            clip = db.Region(box.to_itype(layout.dbu))
            area = sum((region & clip).area() for region in regions)
            if best is None or area > best[0]:
                best = (area, i, j)
    return best[1], best[2]


def nets(path):
    """Connections and routing text of every net of a DEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    found = {}
    for statement in match.group(1).split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        head, _, routing = statement.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])
        found[words[1]] = ({(re.sub(r"\\(.)", r"\1", cell), pin) for cell, pin in pins if cell != "PIN"},
                           " ".join(routing.split()).split(" + ")[0])
    return found


def route_pieces(routing):
    """Wires, vias and patches of a ROUTED text, with their boxes."""
    pieces = set()
    for path in routing.split(" NEW "):
        words = path.split()
        if not words:
            continue
        layer, last, index, wire = words[0], None, 1, True
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                x = int(words[index + 1]) if words[index + 1] != "*" else last[0]
                y = int(words[index + 2]) if words[index + 2] != "*" else last[1]
                if last is not None and wire:
                    box = (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                    pieces.add(("wire", layer, box))
                last, wire, index = (x, y), True, end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                pieces.add(("rect", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif word == "VIRTUAL":
                wire, index = False, index + 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                pieces.add(("via", word, (last[0], last[1], last[0], last[1])))
                index += 1
    return pieces


def touched(box, units, width, height, nx, ny):
    x1, y1, x2, y2 = (value / units for value in box)
    columns = range(max(int(x1 // (width / nx)), 0), min(int(x2 // (width / nx)), nx - 1) + 1)
    rows = range(max(int(y1 // (height / ny)), 0), min(int(y2 // (height / ny)), ny - 1) + 1)
    return {(i, j) for i in columns for j in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True,
                        metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--window", type=float, default=10.0,
                        help="largest window side in um (default 10)")
    parser.add_argument("--change", nargs=2, metavar=("START", "FINAL"),
                        help="DEF before and after an ECO")
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    args = parser.parse_args()

    width, height = args.die
    nx = math.ceil(width / args.window)
    ny = math.ceil(height / args.window)
    union = set()
    failed = False
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda p: int(os.path.basename(p)[6:-4]))
        if not files:
            print(f"FAIL {run}: no window files")
            failed = True
            continue
        cells = [grid_cell(p, width, height, nx, ny) for p in files]
        if len(set(cells)) != len(cells):
            print(f"FAIL {run}: {len(cells)} windows on "
                  f"{len(set(cells))} grid cells")
            failed = True
        new = set(cells) - union
        union |= set(cells)
        print(f"{run}: {len(cells)} windows, {len(new)} not in an earlier "
              f"draw; {' '.join(f'{i},{j}' for i, j in sorted(cells))}")
    total = nx * ny
    print(f"grid {nx} x {ny} = {total} windows; {len(union)} checked by "
          f"these draws, {total - len(union)} unchecked")
    if args.change:
        start, final = (components(path) for path in args.change)
        units = None
        with open(args.change[1]) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                    break
        if not units:
            print(f"FAIL --change: {args.change[1]} gives no DEF units")
            return 1
        changed = {}
        for name, (master, x, y, orient) in final.items():
            old = start.get(name)
            kind = ("added" if old is None else
                    "resized" if old[0] != master else
                    "moved" if old[1:] != (x, y, orient) else None)
            if kind:
                changed[name] = (kind, x / units, y / units)
        counts = {}
        for kind, x, y in changed.values():
            cell = (min(int(x // (width / nx)), nx - 1),
                    min(int(y // (height / ny)), ny - 1))
            seen, total = counts.get(kind, (0, 0))
            counts[kind] = (seen + (cell in union), total + 1)
        inside = sum(seen for seen, _ in counts.values())
        print(f"change: {len(changed)} cells added, resized or moved, "
              f"{inside} with their origin in a checked window; " +
              ", ".join(f"{kind} {seen} of {total}"
                        for kind, (seen, total) in sorted(counts.items())))

        # Connections and routing
        try:
            start_nets, final_nets = (nets(path) for path in args.change)
        except ValueError as error:
            print(f"FAIL --change: {error}")
            return 1

        def pins_by_cell(found):
            cells = {}
            for net, (pins, _) in found.items():
                for cell, pin in pins:
                    cells.setdefault(cell, set()).add((pin, net))
            return cells

        start_pins, final_pins = pins_by_cell(start_nets), pins_by_cell(final_nets)
        rewired = sorted(name for name in set(start_pins) | set(final_pins)
                         if start_pins.get(name) != final_pins.get(name))
        rewired_inside = []
        for name in rewired:
            place = final.get(name) or start.get(name)
            if place and touched((place[1], place[2], place[1], place[2]),
                                 units, width, height, nx, ny) & union:
                rewired_inside.append(name)
        print(f"change: {len(rewired)} cells with other pin connections, "
              f"{len(rewired_inside)} with their origin in a checked window"
              + (f": {' '.join(rewired_inside)}" if rewired_inside else ""))

        rerouted = {}
        for net in set(start_nets) | set(final_nets):
            old = start_nets.get(net, (None, ""))[1]
            new = final_nets.get(net, (None, ""))[1]
            if old != new:
                rerouted[net] = route_pieces(old) ^ route_pieces(new)
        rerouted_inside = sorted(
            net for net, pieces in rerouted.items()
            if any(touched(box, units, width, height, nx, ny) & union
                   for _, _, box in pieces))
        added = len(set(final_nets) - set(start_nets))
        print(f"change: {len(rerouted)} nets routed otherwise ({added} new), "
              f"{len(rerouted_inside)} with an added or removed wire, via "
              f"or patch touching a checked window"
              + (f": {' '.join(rerouted_inside)}" if rerouted_inside else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
