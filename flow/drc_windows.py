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
# a checked window.
# ==============================================================================

import argparse
import glob
import math
import os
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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
