# ============================================================================
# flow.mk
# Layout picture from the placed DEF
# ============================================================================

PNR_DIR      ?= build/pnr
PICTURE_TOOL ?= openroad

.PHONY: place-picture

place-picture: $(PNR_DIR)/reports/placed.png

$(PNR_DIR)/reports/placed.png: $(PNR_DIR)/9_detail_place.def flow/picture.tcl
	PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl
