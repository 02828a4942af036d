# ==============================================================================
# release20.mk
# Synthesis and equivalence of the square derivative, release 2.0
# ==============================================================================

R20_DIR           := build/r20
R20_SYNTH_DIR     := $(R20_DIR)/synth
R20_SYNTH_NETLIST := $(R20_SYNTH_DIR)/itp.v
R20_PNR_DIR       := $(R20_DIR)/pnr
R20_SYNTH_SDC     := constraints/itp12_func.sdc

# ------------------------------------------------------------------------------
# Synthesis of the 1.1 RTL at 1.000 ns
# ------------------------------------------------------------------------------

$(R20_SYNTH_NETLIST): eco/rtl.patch $(wildcard rtl/*.sv) $(ECO_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl \
    $(SYNTH_DIR)/settings.txt | $(ECO_SRC)/applied
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl \
	    DESIGN_JSON=$(ECO_DESIGN) \
	    SDC=$(R20_SYNTH_SDC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT_DIR=$(R20_SYNTH_DIR) \
	    UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) \
	    THREADS=$(THREADS) \
	    2>&1 | tee $(R20_SYNTH_DIR)/synth.log
	cat $(R20_SYNTH_DIR)/itp.cells.rpt

# ------------------------------------------------------------------------------
# Equivalence with the 1.1 RTL
# ------------------------------------------------------------------------------

# The job of make equivalence (eqcheck, tools.mk) on a 2.0 netlist, with the
# 1.1 RTL and the hints of the 2.0 synthesis. The spare cells drive nothing,
# so the job sees them as dead logic.
r20_equivalence = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence \
                  EQ_DIR=$(1) EQ_NETLIST=$(2) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(R20_SYNTH_DIR) \
                  -o $(R20_SYNTH_NETLIST) -o $(2)
R20_EQ_INPUTS   = $(R20_SYNTH_NETLIST) $(ECO_SRC)/applied tools/eqcheck.yaml tools/tools.mk

$(R20_DIR)/equivalence-placed.done: $(R20_PNR_DIR)/9_detail_place.v $(R20_EQ_INPUTS)
	$(call r20_equivalence,$(basename $@),$<)
	touch $@

$(R20_DIR)/equivalence-routed.done: $(R20_PNR_DIR)/final.v $(R20_EQ_INPUTS)
	$(call r20_equivalence,$(basename $@),$<)
	touch $@

# Failure case: the placed 2.0 netlist with its first OR2x2 cell taken as
# an AND2x2 must end in a difference, not in a pass or a crash.
$(R20_DIR)/equivalence-bad/different: $(R20_PNR_DIR)/9_detail_place.v $(R20_EQ_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	perl -pe 'if (!$$done && s/^(\s*)OR2x2_ASAP7_75t_R /$$1AND2x2_ASAP7_75t_R /) { $$done = 1 }' $< > $(@D)/bad.v
	if cmp -s $< $(@D)/bad.v; then echo "equivalence failure case: no OR2x2 cell to change" >&2; exit 1; fi
	if $(call r20_equivalence,$(@D)/job,$(@D)/bad.v) > $(@D)/job.log 2>&1; then \
	    echo "equivalence failure case: the changed netlist passed" >&2; exit 1; fi
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(@D)/job/run.log
	touch $@

.PHONY: r20-synth r20-equivalence-placed r20-equivalence-routed

r20-synth: $(R20_SYNTH_NETLIST)

r20-equivalence-placed: $(R20_DIR)/equivalence-placed.done $(R20_DIR)/equivalence-bad/different
	grep -h -m 1 'Verdict:' $(R20_DIR)/equivalence-placed/run.log

r20-equivalence-routed: $(R20_DIR)/equivalence-routed.done
	grep -h -m 1 'Verdict:' $(R20_DIR)/equivalence-routed/run.log

# ------------------------------------------------------------------------------
# Leakage and overflow of the routed layout
# ------------------------------------------------------------------------------

# Leakage at SS with cells by threshold voltage, and the global-route
# overflow of every net in a report session, as for release 1.2
$(R20_DIR)/leakage.txt: $(R20_PNR_DIR)/final.odb flow/report_leakage.tcl $(R12_SDCS) $(PNR_COMMON)
	mkdir -p $(@D)
	LEAKAGE_DB=$< LEAKAGE_SDC=$(R12_SDC_FUNC) LEAKAGE_OUT=$@ PNR_VARIANT_SETTINGS=flow/settings_20.tcl \
	    $(PNR_CMD) -log $(@:.txt=.log) flow/report_leakage.tcl > /dev/null

$(R20_DIR)/overflow.log: $(R20_PNR_DIR)/final.odb flow/report_overflow.tcl $(R12_SDCS) $(ROUTE_COMMON)
	mkdir -p $(@D)
	OVERFLOW_DB=$< OVERFLOW_SDC=$(R12_SDC_FUNC) OVERFLOW_REPORT=$(@:.log=.rpt) PNR_VARIANT_SETTINGS=flow/settings_20.tcl \
	    $(PNR_CMD) -log $@ flow/report_overflow.tcl > /dev/null

.PHONY: r20-reports

r20-reports: $(R20_DIR)/leakage.txt $(R20_DIR)/overflow.log
	grep -h "GRT-1276\|GRT-9010\|^Total " $(R20_DIR)/overflow.log || true
	cat $(R20_DIR)/leakage.txt
