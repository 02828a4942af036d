# ==============================================================================
# release12.mk
# Layout stages of the release 1.2 timing ECO, and the trial of the router's
# netlist update
# ==============================================================================

R12_DIR       := build/eco12
R12_PNR_DIR   := $(R12_DIR)/pnr
R12_SDC_FUNC  := constraints/itp12_func.sdc
R12_SDC_MBIST := constraints/itp12_mbist.sdc
R12_SDC_SHIFT := constraints/itp12_shift.sdc
R12_SDCS      := $(R12_SDC_FUNC) $(R12_SDC_MBIST) $(R12_SDC_SHIFT) constraints/itp12_ports.sdc \
                 constraints/itp12_crossings.sdc constraints/itp_environment.sdc constraints/itp_shift.sdc
R12_HOOKS     := tools/eco_hooks.tcl
UPDATE_TRIAL_DIR := build/update-trial

# The second makes that build the views of the 1.1 and 1.2 layouts name them
# as their layout folders, and must not see these rules.
ifeq ($(filter $(PNR_DIR),$(ECO_PNR_DIR) $(R12_PNR_DIR)),)

# ------------------------------------------------------------------------------
# Timing ECO on the routed 1.1 database
# ------------------------------------------------------------------------------

# One run a pass, each from the database of the pass before (flow/eco_timing.tcl)
r12_pass = mkdir -p $(R12_PNR_DIR)/logs && \
           ECO12_PASS=$(1) ECO12_FROM=$(2) ECO12_TO=$@ ECO12_SDC=$(R12_SDC_FUNC) ECO12_HOOKS=$(R12_HOOKS) \
           PNR_HOOKS=$(PNR_HOOKS) $(PNR_CMD) -log $(R12_PNR_DIR)/logs/$(notdir $(basename $@)).log flow/eco_timing.tcl

$(R12_PNR_DIR)/1_swap.odb: $(ECO_PNR_DIR)/final.odb flow/eco_timing.tcl $(R12_SDCS) $(ROUTE_COMMON)
	$(call r12_pass,swap,$<)

$(R12_PNR_DIR)/2_size.odb: $(R12_PNR_DIR)/1_swap.odb flow/eco_timing.tcl $(R12_SDCS) $(ROUTE_COMMON)
	$(call r12_pass,size,$<)

$(R12_PNR_DIR)/3_buffer.odb: $(R12_PNR_DIR)/2_size.odb flow/eco_timing.tcl $(R12_HOOKS) $(R12_SDCS) $(ROUTE_COMMON)
	$(call r12_pass,buffer,$<)

# The second make takes this database as given, so the reports and the
# picture of an older one are removed with it.
$(R12_PNR_DIR)/final.odb: $(R12_PNR_DIR)/3_buffer.odb flow/finish.tcl $(ROUTE_COMMON)
	rm -f $(R12_PNR_DIR)/reports/route_final_*.txt $(R12_PNR_DIR)/reports/routed.png
	PNR_DIR=$(R12_PNR_DIR) PNR_ROUTED=3_buffer PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR_CMD) -log $(R12_PNR_DIR)/logs/4_finish.log flow/finish.tcl

$(R12_PNR_DIR)/final.def $(R12_PNR_DIR)/final.v: $(R12_PNR_DIR)/final.odb ;

# The ECO adds no register and leaves every scan pin on its net, so the
# chains are those of 1.1.
$(R12_PNR_DIR)/scan_chains.tsv: $(ECO_PNR_DIR)/scan_chains.tsv
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Reports of the start, the result and the 1.1 database
# ------------------------------------------------------------------------------

# Failing endpoints of a database at 1.000 ns: setup at SS, hold at FF
r12_endpoints = mkdir -p $(@D) && ENDPOINTS_DB=$(1) ENDPOINTS_SDC=constraints/itp12_$(2).sdc ENDPOINTS_CORNER=$(3) \
                ENDPOINTS_CHECK=$(4) ENDPOINTS_OUT=$@ $(PNR_CMD) -log $(@:.tsv=.log) flow/endpoints.tcl > /dev/null

$(R12_DIR)/start/%.tsv: $(ECO_PNR_DIR)/final.odb flow/endpoints.tcl $(R12_SDCS) $(PNR_COMMON)
	$(call r12_endpoints,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)))

$(R12_DIR)/end/%.tsv: $(R12_PNR_DIR)/final.odb flow/endpoints.tcl $(R12_SDCS) $(PNR_COMMON)
	$(call r12_endpoints,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)))

# Leakage at SS and cells by threshold voltage, and the global-route
# overflow in a report session, of the 1.1 and the 1.2 layouts
r12_leakage  = mkdir -p $(@D) && LEAKAGE_DB=$(1) LEAKAGE_SDC=$(R12_SDC_FUNC) LEAKAGE_OUT=$@ \
               $(PNR_CMD) -log $(@:.txt=.log) flow/report_leakage.tcl > /dev/null
r12_overflow = mkdir -p $(@D) && OVERFLOW_DB=$(1) OVERFLOW_SDC=$(2) OVERFLOW_REPORT=$(@:.log=.rpt) \
               $(PNR_CMD) -log $@ flow/report_overflow.tcl > /dev/null

$(R12_DIR)/leakage/1.1.txt: $(ECO_PNR_DIR)/final.odb flow/report_leakage.tcl $(R12_SDCS) $(PNR_COMMON)
	$(call r12_leakage,$<)

$(R12_DIR)/leakage/1.2.txt: $(R12_PNR_DIR)/final.odb flow/report_leakage.tcl $(R12_SDCS) $(PNR_COMMON)
	$(call r12_leakage,$<)

$(R12_DIR)/overflow/1.1.log: $(ECO_PNR_DIR)/final.odb flow/report_overflow.tcl $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	$(call r12_overflow,$<,$(PNR_SDC_FUNC))

$(R12_DIR)/overflow/1.2.log: $(R12_PNR_DIR)/final.odb flow/report_overflow.tcl $(R12_SDCS) $(ROUTE_COMMON)
	$(call r12_overflow,$<,$(R12_SDC_FUNC))

# ------------------------------------------------------------------------------
# Equivalence of the routed 1.1 and 1.2 netlists with the 1.1 RTL
# ------------------------------------------------------------------------------

# The job of make equivalence (eqcheck, tools.mk) on a routed netlist, with
# the 1.1 RTL and the hints of the 1.1 synthesis, in a folder of its own. The
# sign-off rtl check of 1.1 and 1.2 leaves some compare points to random
# cycles; this job ends in a certificate or fails.
r12_equivalence = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence \
                  EQ_DIR=$(1) EQ_NETLIST=$(2) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
                  -o $(ECO_SYNTH_NETLIST) -o $(2)
R12_EQ_INPUTS   = $(ECO_SYNTH_NETLIST) $(ECO_SRC)/applied tools/eqcheck.yaml tools/tools.mk

# The stamps stand beside the job folders, since the job's own rule makes
# FOLDER/equivalent.
$(R12_DIR)/equivalence-1.1.done: $(ECO_PNR_DIR)/final.v $(R12_EQ_INPUTS)
	$(call r12_equivalence,$(basename $@),$<)
	touch $@

$(R12_DIR)/equivalence-1.2.done: $(R12_PNR_DIR)/final.v $(R12_EQ_INPUTS)
	$(call r12_equivalence,$(basename $@),$<)
	touch $@

# Failure case: the 1.2 netlist with its first OR2x2 cell taken as an
# AND2x2 must end in a difference, not in a pass or a crash.
$(R12_DIR)/equivalence-bad/different: $(R12_PNR_DIR)/final.v $(R12_EQ_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	perl -pe 'if (!$$done && s/^(\s*)OR2x2_ASAP7_75t_R /$$1AND2x2_ASAP7_75t_R /) { $$done = 1 }' $< > $(@D)/bad.v
	if cmp -s $< $(@D)/bad.v; then echo "equivalence failure case: no OR2x2 cell to change" >&2; exit 1; fi
	if $(call r12_equivalence,$(@D)/job,$(@D)/bad.v) > $(@D)/job.log 2>&1; then \
	    echo "equivalence failure case: the changed netlist passed" >&2; exit 1; fi
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(@D)/job/run.log
	touch $@

.PHONY: r12-equivalence
r12-equivalence: $(R12_DIR)/equivalence-1.1.done $(R12_DIR)/equivalence-1.2.done \
                 $(R12_DIR)/equivalence-bad/different
	grep -h -m 1 'Verdict:' $(R12_DIR)/equivalence-1.1/run.log $(R12_DIR)/equivalence-1.2/run.log

# ------------------------------------------------------------------------------
# Trial of the router's netlist update
# ------------------------------------------------------------------------------

# A copy of the routed 1.0 database takes on the resynthesized 1.1 netlist
# through update_layout (tools/update_layout_trial.tcl), in a folder of its
# own. The 1.1 build does not use it.

$(UPDATE_TRIAL_DIR)/final.def: $(PNR_DIR)/final.odb $(ECO_SYNTH_NETLIST) tools/update_layout_trial.tcl $(ROUTE_COMMON)
	mkdir -p $(@D)
	TRIAL_DIR=$(@D) TRIAL_START_DB=$(PNR_DIR)/final.odb TRIAL_NETLIST=$(ECO_SYNTH_NETLIST) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR_CMD) -log $(@D)/trial.log tools/update_layout_trial.tcl

endif
