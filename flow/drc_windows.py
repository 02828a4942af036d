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
#   drc_windows.py --die 227.88 115.02 SIGNOFF_DIR [SIGNOFF_DIR ...]
#
# It prints the windows of each draw, the union and what stays unchecked, and
# fails if a draw has no window file, a window file cannot be read or holds no
# shape, or two windows of one draw fall on the same grid cell.
# ==============================================================================

import argparse
import glob
import math
import os
import sys

import klayout.db as db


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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
