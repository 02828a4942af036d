# ==============================================================================
# release22.mk
# Synthesis and equivalence of release 2.2, the macro clock gates
# ==============================================================================

# Release 2.2 is a new layout of the 2.2 RTL by the 2.0 flow, so its
# netlist is synthesized here with the 2.0 settings, and the placed and
# routed netlists are proved equal to the 2.2 RTL by the job of make
# equivalence (eqcheck, tools.mk).
R22_SYNTH_DIR     := $(R22_DIR)/synth
R22_SYNTH_NETLIST := $(R22_SYNTH_DIR)/itp.v
R22_PNR_DIR       := $(R22_DIR)/pnr

# ------------------------------------------------------------------------------
# Synthesis of the 2.2 RTL at 1.000 ns
# ------------------------------------------------------------------------------

$(R22_SYNTH_NETLIST): $(R22_PATCHES) $(wildcard rtl/*.sv) $(R22_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl \
    $(SYNTH_DIR)/settings.txt | $(R22_SRC)/applied
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl \
	    DESIGN_JSON=$(R22_DESIGN) \
	    SDC=$(R20_SYNTH_SDC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT_DIR=$(R22_SYNTH_DIR) \
	    UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) \
	    THREADS=$(THREADS) \
	    2>&1 | tee $(R22_SYNTH_DIR)/synth.log
	cat $(R22_SYNTH_DIR)/itp.cells.rpt

# ------------------------------------------------------------------------------
# Equivalence with the 2.2 RTL
# ------------------------------------------------------------------------------

r22_equivalence = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence \
                  EQ_DIR=$(1) EQ_NETLIST=$(2) RTL_FILES="$(R22_RTL_FILES)" SYNTH_DIR=$(R22_SYNTH_DIR) \
                  -o $(R22_SYNTH_NETLIST) -o $(2)
R22_EQ_INPUTS   = $(R22_SYNTH_NETLIST) $(R22_SRC)/applied tools/eqcheck.yaml tools/tools.mk

$(R22_DIR)/equivalence-placed.done: $(R22_PNR_DIR)/9_detail_place.v $(R22_EQ_INPUTS)
	$(call r22_equivalence,$(basename $@),$<)
	touch $@

$(R22_DIR)/equivalence-routed.done: $(R22_PNR_DIR)/final.v $(R22_EQ_INPUTS)
	$(call r22_equivalence,$(basename $@),$<)
	touch $@

# Failure case: a gate with its enable tied high changes power only, so it
# is no failure case here. One with its clock input tied low (a stopped
# LTC bank 0) must end in a difference with the 2.2 RTL, not in a pass or
# a crash. The gating bench plants it.
$(R22_DIR)/equivalence-bad/different: $(R22_PNR_DIR)/9_detail_place.v $(R22_EQ_INPUTS) checks/gating.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON3) checks/gating.py plant --netlist $< --out $(@D)/bad.v --macro u_ltc.u_bank0 --fault stopped
	if cmp -s $< $(@D)/bad.v; then echo "equivalence failure case: no macro clock gate to stop" >&2; exit 1; fi
	if $(call r22_equivalence,$(@D)/job,$(@D)/bad.v) > $(@D)/job.log 2>&1; then \
	    echo "equivalence failure case: the changed netlist passed" >&2; exit 1; fi
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(@D)/job/run.log
	touch $@

.PHONY: r22-synth r22-equivalence-placed r22-equivalence-routed

r22-synth: $(R22_SYNTH_NETLIST)

r22-equivalence-placed: $(R22_DIR)/equivalence-placed.done $(R22_DIR)/equivalence-bad/different
	grep -h -m 1 'Verdict:' $(R22_DIR)/equivalence-placed/run.log

r22-equivalence-routed: $(R22_DIR)/equivalence-routed.done
	grep -h -m 1 'Verdict:' $(R22_DIR)/equivalence-routed/run.log
