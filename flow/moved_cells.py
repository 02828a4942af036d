#!/usr/bin/env python3
# ==============================================================================
# moved_cells.py
# Start cells that an ECO moved, from the start and final DEF
# ==============================================================================
"""List the cells of a start DEF that stand elsewhere in a final DEF.

A cell counts as moved when its origin or orientation differ; a cell that
also changed its master is marked resized. Cells of the start that are gone
are listed apart. Fill and tap cells are left out. The list is written as
the lines of a TOML array, for the except list of a frozen table.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                # DEF escapes brackets and other special characters
                name = re.sub(r"\\(.)", r"\1", name)
                if master.startswith(("FILLER", "TAPCELL")):
                    continue
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        raise ValueError(f"{path}: no placed component found")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    moved = []
    resized_moved = 0
    for name, (master, x, y, orient) in start.items():
        if name not in final:
            continue
        new_master, new_x, new_y, new_orient = final[name]
        if (x, y, orient) != (new_x, new_y, new_orient):
            moved.append(name)
            resized_moved += new_master != master
    gone = [name for name in start if name not in final]
    lines = [f"# {len(moved)} start cells moved, {resized_moved} of them resized; {len(gone)} removed"]
    line = "   "
    for name in moved:
        item = f' "{name}",'
        if len(line) + len(item) > 78:
            lines.append(line)
            line = "   "
        line += item
    if moved:
        lines.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
