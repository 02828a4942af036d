# ==============================================================================
# release21.mk
# Synthesis, spare-cell change and equivalence of release 2.1
# ==============================================================================

R21_SYNTH_DIR     := $(R21_DIR)/synth
R21_SYNTH_NETLIST := $(R21_SYNTH_DIR)/itp.v
R21_PNR_DIR       := $(R21_DIR)/pnr
R21_MAP           := flow/spare_map_21.tsv
R21_SDC_FUNC      := constraints/itp21_func.sdc
R21_SDC_MBIST     := constraints/itp21_mbist.sdc
R21_SDCS          := $(R21_SDC_FUNC) $(R21_SDC_MBIST) constraints/itp21_shift.sdc constraints/itp21_crossings.sdc $(R12_SDCS)

# ------------------------------------------------------------------------------
# Synthesis of the 2.1 RTL at 1.000 ns
# ------------------------------------------------------------------------------

# The reference of the sign-off equivalence check and of the equivalence job.
# The layout does not use it: 2.1 is the 2.0 layout with spare cells wired.
$(R21_SYNTH_NETLIST): $(R21_PATCHES) $(wildcard rtl/*.sv) $(R21_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl \
    $(SYNTH_DIR)/settings.txt | $(R21_SRC)/applied
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl \
	    DESIGN_JSON=$(R21_DESIGN) \
	    SDC=$(R20_SYNTH_SDC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT_DIR=$(R21_SYNTH_DIR) \
	    UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) \
	    THREADS=$(THREADS) \
	    2>&1 | tee $(R21_SYNTH_DIR)/synth.log
	cat $(R21_SYNTH_DIR)/itp.cells.rpt

# ------------------------------------------------------------------------------
# Spare-cell change on the routed 2.0 database
# ------------------------------------------------------------------------------

# The stage reads the 2.0 database and writes only into the 2.1 folder.
R21_PNR_ENV = PNR_DIR=$(R21_PNR_DIR) PNR_SDC_FUNC=$(R21_SDC_FUNC) PNR_SDC_MBIST=$(R21_SDC_MBIST) \
              PNR_SDC_SHIFT=$(R12_SDC_SHIFT) PNR_HOOKS=$(PNR_HOOKS) PNR_VARIANT_SETTINGS=flow/settings_20.tcl

$(R21_PNR_DIR)/final.odb: $(R20_PNR_DIR)/final.odb $(R20_PNR_DIR)/scan_chains.tsv $(R21_MAP) flow/spare_eco.tcl \
    $(R21_SDCS) $(PNR_COMMON) flow/settings_20.tcl flow/route_settings.tcl $(PNR_HOOKS)
	mkdir -p $(R21_PNR_DIR)/logs
	$(R21_PNR_ENV) SPARE_ECO_START=$(R20_PNR_DIR)/final.odb SPARE_ECO_MAP=$(R21_MAP) \
	    SPARE_ECO_CHAINS=$(R20_PNR_DIR)/scan_chains.tsv \
	    $(PNR_CMD) -log $(R21_PNR_DIR)/logs/16_spare_eco.log flow/spare_eco.tcl

$(R21_PNR_DIR)/final.def $(R21_PNR_DIR)/final.v $(R21_PNR_DIR)/scan_chains.tsv: $(R21_PNR_DIR)/final.odb ;

# The mapping alone on the 2.0 netlist, without routing, for the
# equivalence job of CI and before a layout run
$(R21_DIR)/mapped/final.v: $(R20_PNR_DIR)/final.odb $(R20_PNR_DIR)/scan_chains.tsv $(R21_MAP) flow/spare_eco.tcl \
    $(R21_SDCS) $(PNR_COMMON) flow/settings_20.tcl flow/route_settings.tcl $(PNR_HOOKS)
	mkdir -p $(@D)/logs
	$(R21_PNR_ENV) PNR_DIR=$(@D) SPARE_ECO_START=$(R20_PNR_DIR)/final.odb SPARE_ECO_MAP=$(R21_MAP) \
	    SPARE_ECO_CHAINS=$(R20_PNR_DIR)/scan_chains.tsv SPARE_ECO_ROUTE=0 \
	    $(PNR_CMD) -log $(@D)/logs/spare_map.log flow/spare_eco.tcl

# ------------------------------------------------------------------------------
# Equivalence with the 2.1 RTL
# ------------------------------------------------------------------------------

# The job of make equivalence (eqcheck, tools.mk) with the 2.1 RTL and the
# hints of the 2.1 synthesis. The job pairs registers without reset by
# name, so its copy of the netlist names the two spare flops after the RTL
# registers they hold; the circuit is unchanged. Without the names it ended
# with no answer after 1,050 s (run record R15).
R21_EQ_NAMES = -e 's/^\( *SDFHx1_ASAP7_75t_R \)spare_2_SDFHx1 /\1\\u_cfg_port.wdata_q[3]$$_DFFE_PP_ /' \
               -e 's/^\( *SDFHx1_ASAP7_75t_R \)spare_9_SDFHx1 /\1\\u_regs.control_q[3]$$_DFFE_PP_ /'

r21_equivalence = mkdir -p $(1) && sed $(R21_EQ_NAMES) $(2) > $(1).v && \
                  grep -q 'u_cfg_port.wdata_q\[3\]\$$_DFFE_PP_ ' $(1).v && \
                  grep -q 'u_regs.control_q\[3\]\$$_DFFE_PP_ ' $(1).v && \
                  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence \
                  EQ_DIR=$(1) EQ_NETLIST=$(1).v RTL_FILES="$(R21_RTL_FILES)" SYNTH_DIR=$(R21_SYNTH_DIR) \
                  -o $(R21_SYNTH_NETLIST) -o $(1).v
R21_EQ_INPUTS   = $(R21_SYNTH_NETLIST) $(R21_SRC)/applied tools/eqcheck.yaml tools/tools.mk

$(R21_DIR)/equivalence-mapped.done: $(R21_DIR)/mapped/final.v $(R21_EQ_INPUTS)
	$(call r21_equivalence,$(basename $@),$<)
	touch $@

$(R21_DIR)/equivalence-routed.done: $(R21_PNR_DIR)/final.v $(R21_EQ_INPUTS)
	$(call r21_equivalence,$(basename $@),$<)
	touch $@

# Failure case: the 2.0 routed netlist, whose spare flops are still tied, so
# that bit 3 of CONTROL is not held, must end in a difference with the 2.1
# RTL, not in a pass or a crash.
$(R21_DIR)/equivalence-2.0/different: $(R20_PNR_DIR)/final.v $(R21_EQ_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	if { $(call r21_equivalence,$(@D)/job,$<); } > $(@D)/job.log 2>&1; then \
	    echo "equivalence failure case: the 2.0 netlist passed against the 2.1 RTL" >&2; exit 1; fi
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(@D)/job/run.log
	touch $@

.PHONY: r21-synth r21-equivalence-mapped r21-equivalence-routed

r21-synth: $(R21_SYNTH_NETLIST)

r21-equivalence-mapped: $(R21_DIR)/equivalence-mapped.done $(R21_DIR)/equivalence-2.0/different
	grep -h -m 1 'Verdict:' $(R21_DIR)/equivalence-mapped/run.log

r21-equivalence-routed: $(R21_DIR)/equivalence-routed.done
	grep -h -m 1 'Verdict:' $(R21_DIR)/equivalence-routed/run.log
