# ==============================================================================
# eco.mk
# Synthesis and layout steps of the release 1.1 ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# A change of the testbench patch alone leaves the netlist as it is.
$(ECO_SYNTH_NETLIST): eco/rtl.patch $(wildcard rtl/*.sv) $(ECO_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl \
    $(SYNTH_DIR)/settings.txt | $(ECO_SRC)/applied
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl \
	    DESIGN_JSON=$(ECO_DESIGN) \
	    SDC=$(SYNTH_SDC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT_DIR=$(ECO_SYNTH_DIR) \
	    UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) \
	    THREADS=$(THREADS) \
	    2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/itp.cells.rpt

eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout of the patch on the routed 1.0 database
# ------------------------------------------------------------------------------

# The second make that builds the views of the ECO layout names it as its
# layout folder, and must not see these rules.
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))

ECO_PNR_ENV  = PNR_DIR=$(ECO_PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) ECO_START_DB=$(PNR_DIR)/final.odb \
               ECO_EDITS=$(ECO_PATCH_DIR)/edits.tcl PNR_SDC_FUNC=$(PNR_SDC_FUNC) PNR_HOOKS=$(PNR_HOOKS)

$(ECO_PNR_DIR)/1_eco_route.odb: $(PNR_DIR)/final.odb $(ECO_PATCH_DIR)/edits.tcl flow/eco_apply.tcl \
    $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	mkdir -p $(ECO_PNR_DIR)/logs
	$(ECO_PNR_ENV) $(PNR_CMD) -log $(ECO_PNR_DIR)/logs/1_eco_route.log flow/eco_apply.tcl

# The second make takes this database as given, so the reports and the
# picture of an older one are removed with it.
$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/1_eco_route.odb flow/finish.tcl $(ROUTE_COMMON)
	rm -f $(ECO_PNR_DIR)/reports/route_final_*.txt $(ECO_PNR_DIR)/reports/routed.png
	PNR_DIR=$(ECO_PNR_DIR) PNR_ROUTED=1_eco_route PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR_CMD) -log $(ECO_PNR_DIR)/logs/2_finish.log flow/finish.tcl

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb ;

eco-route: $(ECO_PNR_DIR)/final.odb

endif
