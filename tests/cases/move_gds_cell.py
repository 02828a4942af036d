#!/usr/bin/env python3
# ============================================================================
# move_gds_cell.py
# Copy of a GDS with one standard cell moved
# ============================================================================

import sys

import klayout.db as db

source, target, master, step = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == master:
        break
else:
    sys.exit(f"no reference to {master} in {source}")

was = instance.dcplx_trans.disp
instance.transform(db.DCplxTrans(step, 0))
layout.write(target)
print(f"{master} at ({was.x:.3f}, {was.y:.3f}) moved {step} um east")
