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

# ----------------------------------------------------------------------------
# Critical paths
# ----------------------------------------------------------------------------

# Named paths of the sign-off run, read with the timer that the sign-off
# command uses. The layout tool's timer gave slacks up to 7 ps away from the
# sign-off reports on the same database, parasitics and constraints.
SIGNOFF_RUN      ?= build/signoff/itp
TIMER            ?= openroad
CRITICAL_THREADS ?= 4
CRITICAL_RUNS    := func_SS mbist_SS func_FF mbist_FF shift_FF

.PHONY: critical-paths

critical-paths: $(foreach run,$(CRITICAL_RUNS),$(PNR_DIR)/reports/critical_$(run).txt)

$(PNR_DIR)/reports/critical_%.txt: $(SIGNOFF_RUN)/report.json flow/critical_paths.tcl
	mkdir -p $(@D)
	CRITICAL_MODE=$(word 1,$(subst _, ,$*)) CRITICAL_CORNER=$(word 2,$(subst _, ,$*)) \
	  CRITICAL_SIGNOFF=$(SIGNOFF_RUN) CRITICAL_THREADS=$(CRITICAL_THREADS) \
	  CRITICAL_SUMMARY=$@ CRITICAL_DETAILS=$(@:.txt=.rpt) \
	  $(TIMER) -threads $(CRITICAL_THREADS) -no_splash -exit flow/critical_paths.tcl > $(@:.txt=.log)
