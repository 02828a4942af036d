# ============================================================================
# route.mk
# GDS merge and picture of the routed layout
# ============================================================================

PNR_DIR      ?= build/pnr
PICTURE_TOOL ?= openroad
GDS_PYTHON   ?= $(PYTHON_EXE)

.PHONY: gds route-picture

gds: $(PNR_DIR)/final.gds

route-picture: $(PNR_DIR)/reports/routed.png

# KLayout merges the cell layouts of the platform into the routed DEF. The
# fakeram macros have no layout in the kit and stay empty cells.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $< --out $@

$(PNR_DIR)/reports/routed.png: $(PNR_DIR)/final.def flow/route_picture.tcl
	mkdir -p $(@D)
	PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/route_picture.tcl

# The README's picture is this one, reduced to 800 pixels and 64 colours
.PHONY: readme-picture

readme-picture: $(PNR_DIR)/reports/routed.png
	convert $< -resize 800x -colors 64 doc/images/itp_routed.png
