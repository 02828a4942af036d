#!/usr/bin/env python3
# ============================================================================
# gds.py
# Final GDS from the routed DEF and cell layouts
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the platform's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="itp")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--black-box", default="fakeram", help="prefix of masters that have no layout")
    arguments = parser.parse_args()

    # ------------------------------------------------------------------------
    # Reader options from the platform technology
    # ------------------------------------------------------------------------

    technology = db.Technology()
    technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    lef_dir = os.path.join(arguments.platform, "lef")
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    gds_files = sorted(glob.glob(os.path.join(arguments.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

    # Every cell is taken from its GDS and kept as an instance, never drawn
    # from LEF. Masters without a layout stay empty cells.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = gds_files
    config.paths_relative_to_cwd = True

    # ------------------------------------------------------------------------
    # Merge
    # ------------------------------------------------------------------------

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds: no top cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(arguments.black_box))
    if empty:
        print(f"gds: {len(empty)} cells have no layout, first {empty[0]}", file=sys.stderr)
        return 1
    boxes = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).name.startswith(arguments.black_box))

    layout.write(arguments.out)
    print(f"gds: wrote {arguments.out}, top {arguments.top}, "
          f"{len(list(top.each_child_cell()))} masters, black boxes {boxes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
