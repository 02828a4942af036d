# ============================================================================
# handoff.mk
# Views of the routed block for the top level
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/h
HANDOFF_MODES   := func mbist shift
HANDOFF_CORNERS := SS TT FF
SIM_DIR         ?= build/tb
PYTHON3         ?= python3

# The read-back clock in func and mbist (ps), and whether a view must meet
# every arc there
READBACK_PERIOD      ?= 1111
READBACK_REQUIRE_MET ?= 0

# The mode constraints are HANDOFF_SDC_PREFIX followed by the mode's name
HANDOFF_SDC_PREFIX ?= constraints/itp_

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,itp.gds itp.v itp.def itp.lef itp_scan.stil itp_bist.txt) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/itp_$(mode).sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itp_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itp_$(mode)_$(corner).lib)) \
                 $(HANDOFF_DIR)/readback.txt

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/itp.gds: $(PNR_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/itp.v: $(PNR_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/itp.def: $(PNR_DIR)/final.def
	mkdir -p $(@D)
	cp $< $@

# The abstract is delivered only once its M7 openings pass the check
$(HANDOFF_DIR)/itp.lef: $(HANDOFF_WORK)/itp_abstract.lef flow/lef_m7_strips.py checks/lef_m7_check.py flow/settings.tcl
	mkdir -p $(@D)
	$(PYTHON3) flow/lef_m7_strips.py --lef $< --out $@
	$(PYTHON3) checks/lef_m7_check.py --lef $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/itp_%.sdc: $(HANDOFF_SDC_PREFIX)%.sdc $(wildcard constraints/*.sdc) flow/paste_sdc.py
	$(PYTHON3) flow/paste_sdc.py $< --out $@

$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_SDC_PREFIX)%.sdc $(wildcard constraints/*.sdc) flow/paste_sdc.py
	$(PYTHON3) flow/paste_sdc.py $< --out $@ --drop set_driving_cell

# ----------------------------------------------------------------------------
# Test descriptions
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/itp_scan.stil: $(PNR_DIR)/final.v $(PNR_DIR)/scan_chains.tsv flow/scan_description.py checks/netlist.py
	mkdir -p $(@D)
	$(PYTHON3) flow/scan_description.py --netlist $(PNR_DIR)/final.v --chains $(PNR_DIR)/scan_chains.tsv --out $@

# The cycle count is taken from the bench run 'mbist', which is run again
# when the RTL or the bench has changed since its log.
$(SIM_DIR)/verilator/mbist.log: $(SIM_FILES)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory sim-verilator-mbist

$(HANDOFF_DIR)/itp_bist.txt: $(PNR_DIR)/final.v $(SIM_DIR)/verilator/mbist.log flow/bist_description.py
	mkdir -p $(@D)
	$(PYTHON3) flow/bist_description.py --netlist $(PNR_DIR)/final.v --bench-log $(SIM_DIR)/verilator/mbist.log \
	  --period-ns $(SIM_PERIOD) --out $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/readback.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback/itp_$(mode)_$(corner).txt))
	cat $^ > $@
