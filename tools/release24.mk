# ==============================================================================
# release24.mk
# Synthesis and equivalence of release 2.4, the reset-closed ports
# ==============================================================================

# Release 2.4 is a new layout of the 2.4 RTL by the 2.3 flow, so its netlist
# is synthesized here with the 2.0 settings and its own constraints, and the
# placed and routed netlists are proved equal to the 2.4 RTL by the job of
# make equivalence (eqcheck, tools.mk).
R24_SYNTH_DIR     := $(R24_DIR)/synth
R24_SYNTH_NETLIST := $(R24_SYNTH_DIR)/itp.v
R24_PNR_DIR       := $(R24_DIR)/pnr
R24_SDC_FUNC      := constraints/itp24_func.sdc
R24_SDC_MBIST     := constraints/itp24_mbist.sdc
R24_SDC_SHIFT     := constraints/itp24_shift.sdc
R24_SDCS          := $(R24_SDC_FUNC) $(R24_SDC_MBIST) $(R24_SDC_SHIFT) constraints/itp12_ports.sdc \
                     constraints/itp24_crossings.sdc constraints/itp_environment.sdc constraints/itp_shift.sdc

# ------------------------------------------------------------------------------
# Synthesis of the 2.4 RTL at 1.000 ns
# ------------------------------------------------------------------------------

$(R24_SYNTH_NETLIST): $(R24_PATCHES) $(wildcard rtl/*.sv) $(R24_DESIGN) $(R24_SDCS) tools/synth.tcl \
    $(SYNTH_DIR)/settings.txt | $(R24_SRC)/applied
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl \
	    DESIGN_JSON=$(R24_DESIGN) \
	    SDC=$(R24_SDC_FUNC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT_DIR=$(R24_SYNTH_DIR) \
	    UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) \
	    THREADS=$(THREADS) \
	    2>&1 | tee $(R24_SYNTH_DIR)/synth.log
	cat $(R24_SYNTH_DIR)/itp.cells.rpt

# ------------------------------------------------------------------------------
# Equivalence with the 2.4 RTL
# ------------------------------------------------------------------------------

r24_equivalence = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence \
                  EQ_DIR=$(1) EQ_NETLIST=$(2) RTL_FILES="$(R24_RTL_FILES)" SYNTH_DIR=$(R24_SYNTH_DIR) \
                  -o $(R24_SYNTH_NETLIST) -o $(2)
R24_EQ_INPUTS   = $(R24_SYNTH_NETLIST) $(R24_SRC)/applied tools/eqcheck.yaml tools/tools.mk

$(R24_DIR)/equivalence-placed.done: $(R24_PNR_DIR)/9_detail_place.v $(R24_EQ_INPUTS)
	$(call r24_equivalence,$(basename $@),$<)
	touch $@

$(R24_DIR)/equivalence-routed.done: $(R24_PNR_DIR)/final.v $(R24_EQ_INPUTS)
	$(call r24_equivalence,$(basename $@),$<)
	touch $@

# Failure case: the placed netlist with the LTC bank 0 gate's clock input
# tied low must end in a difference, as for 2.2 and 2.3.
$(R24_DIR)/equivalence-bad/different: $(R24_PNR_DIR)/9_detail_place.v $(R24_EQ_INPUTS) checks/gating.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON3) checks/gating.py plant --netlist $< --out $(@D)/bad.v --macro u_ltc.u_bank0 --fault stopped
	if cmp -s $< $(@D)/bad.v; then echo "equivalence failure case: no macro clock gate to stop" >&2; exit 1; fi
	if $(call r24_equivalence,$(@D)/job,$(@D)/bad.v) > $(@D)/job.log 2>&1; then \
	    echo "equivalence failure case: the changed netlist passed" >&2; exit 1; fi
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(@D)/job/run.log
	touch $@

.PHONY: r24-synth r24-equivalence-placed r24-equivalence-routed

r24-synth: $(R24_SYNTH_NETLIST)

r24-equivalence-placed: $(R24_DIR)/equivalence-placed.done $(R24_DIR)/equivalence-bad/different
	grep -h -m 1 'Verdict:' $(R24_DIR)/equivalence-placed/run.log

r24-equivalence-routed: $(R24_DIR)/equivalence-routed.done
	grep -h -m 1 'Verdict:' $(R24_DIR)/equivalence-routed/run.log
