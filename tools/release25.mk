# ==============================================================================
# release25.mk
# Synthesis and equivalence of release 2.5, the clk reset one edge after the
# ports
# ==============================================================================

# Release 2.5 is a new layout of the 2.5 RTL by the 2.4 flow, so its netlist
# is synthesized here with the 2.0 settings and the 2.4 constraints, which
# it keeps, and the placed and routed netlists are proved equal to the 2.5
# RTL by the job of make equivalence (eqcheck, tools.mk).
R25_SYNTH_DIR     := $(R25_DIR)/synth
R25_SYNTH_NETLIST := $(R25_SYNTH_DIR)/itp.v
R25_PNR_DIR       := $(R25_DIR)/pnr
R25_SDC_FUNC      := $(R24_SDC_FUNC)
R25_SDC_MBIST     := $(R24_SDC_MBIST)
R25_SDC_SHIFT     := $(R24_SDC_SHIFT)
R25_SDCS          := $(R24_SDCS)

# ------------------------------------------------------------------------------
# Synthesis of the 2.5 RTL at 1.000 ns
# ------------------------------------------------------------------------------

$(R25_SYNTH_NETLIST): $(R25_PATCHES) $(wildcard rtl/*.sv) $(R25_DESIGN) $(R25_SDCS) tools/synth.tcl \
    $(SYNTH_DIR)/settings.txt | $(R25_SRC)/applied
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl \
	    DESIGN_JSON=$(R25_DESIGN) \
	    SDC=$(R25_SDC_FUNC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT_DIR=$(R25_SYNTH_DIR) \
	    UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) \
	    THREADS=$(THREADS) \
	    2>&1 | tee $(R25_SYNTH_DIR)/synth.log
	cat $(R25_SYNTH_DIR)/itp.cells.rpt

# ------------------------------------------------------------------------------
# Equivalence with the 2.5 RTL
# ------------------------------------------------------------------------------

r25_equivalence = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence \
                  EQ_DIR=$(1) EQ_NETLIST=$(2) RTL_FILES="$(R25_RTL_FILES)" SYNTH_DIR=$(R25_SYNTH_DIR) \
                  -o $(R25_SYNTH_NETLIST) -o $(2)
R25_EQ_INPUTS   = $(R25_SYNTH_NETLIST) $(R25_SRC)/applied tools/eqcheck.yaml tools/tools.mk

$(R25_DIR)/equivalence-placed.done: $(R25_PNR_DIR)/9_detail_place.v $(R25_EQ_INPUTS)
	$(call r25_equivalence,$(basename $@),$<)
	touch $@

$(R25_DIR)/equivalence-routed.done: $(R25_PNR_DIR)/final.v $(R25_EQ_INPUTS)
	$(call r25_equivalence,$(basename $@),$<)
	touch $@

# Failure case: the placed netlist with the LTC bank 0 gate's clock input
# tied low must end in a difference, as for 2.2 to 2.4.
$(R25_DIR)/equivalence-bad/different: $(R25_PNR_DIR)/9_detail_place.v $(R25_EQ_INPUTS) checks/gating.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON3) checks/gating.py plant --netlist $< --out $(@D)/bad.v --macro u_ltc.u_bank0 --fault stopped
	if cmp -s $< $(@D)/bad.v; then echo "equivalence failure case: no macro clock gate to stop" >&2; exit 1; fi
	if $(call r25_equivalence,$(@D)/job,$(@D)/bad.v) > $(@D)/job.log 2>&1; then \
	    echo "equivalence failure case: the changed netlist passed" >&2; exit 1; fi
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(@D)/job/run.log
	touch $@

.PHONY: r25-synth r25-equivalence-placed r25-equivalence-routed

r25-synth: $(R25_SYNTH_NETLIST)

r25-equivalence-placed: $(R25_DIR)/equivalence-placed.done $(R25_DIR)/equivalence-bad/different
	grep -h -m 1 'Verdict:' $(R25_DIR)/equivalence-placed/run.log

r25-equivalence-routed: $(R25_DIR)/equivalence-routed.done
	grep -h -m 1 'Verdict:' $(R25_DIR)/equivalence-routed/run.log
