# ==============================================================================
# release20.mk
# Layout, sign-off, checks, views and CI of the square derivative
# ==============================================================================

# Release 2.0 is a new layout of the 1.1 function in a square slot at
# 1.000 ns. Its netlist is the 1.1 RTL synthesized at the 1.000 ns
# constraints (tools/release20.mk), and its stages are those of release 1.0
# with the derivative's settings, macro fields, spare cells and clock tree.
R20_CONFIG      := signoff/itp_20.toml
R20_SIGNOFF_RUN := build/signoff/itp-2.0
R20_HANDOFF_DIR := build/handoff-2.0
R20_PERIOD      := 1.000
R20_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(R20_PNR_DIR) PNR_NETLIST=$(R20_SYNTH_NETLIST) \
                   PNR_SDC_FUNC=$(R12_SDC_FUNC) PNR_SDC_MBIST=$(R12_SDC_MBIST) PNR_SDC_SHIFT=$(R12_SDC_SHIFT) \
                   PNR_SDC_SOURCED="$(R12_SDCS)" PNR_VARIANT_SETTINGS=flow/settings_20.tcl \
                   PNR_MACROS_TCL=flow/macros_20.tcl PNR_CTS_TCL=flow/cts_20.tcl PNR_PLACE_START=6_spares \
                   PNR_FINISH_FROM=15_lead_trim \
                   PLACED_DEF=$(R20_PNR_DIR)/9_detail_place.def PLACED_NETLIST=$(R20_PNR_DIR)/9_detail_place.v

.PHONY: r20-place r20-layout r20-signoff r20-checks r20-handoff r20-ci r20-picture

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

r20-place: $(R20_SYNTH_NETLIST)
	$(R20_SUBMAKE) place-reports place-picture

r20-layout: $(R20_SYNTH_NETLIST)
	$(R20_SUBMAKE) route gds route-picture route-reports

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The configuration, the BIST workload's IR run with the 1.0 GHz macro
# powers of the derivative's limits, the critical paths, leakage and
# overflow, the equivalence job on the routed netlist and the project's
# own checks
r20-signoff: r20-layout $(R20_SYNTH_NETLIST) $(ECO_SRC)/applied
	$(SIGNOFF) run $(R20_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(R20_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist,period_ns=1.000 \
	    --out build/signoff-20-mbist-ir -j $(THREADS)
	$(R20_SUBMAKE) critical-paths SIGNOFF_RUN=$(R20_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)
	$(MAKE) r20-reports
	$(MAKE) r20-checks

# The routed netlist against the 1.1 RTL, and the project's checks of the
# routed layout: floorplan, spare cells, clock figures, scan shift, SLVT
# share and BIST paths, each with its failure case
r20-checks: r20-layout
	$(MAKE) r20-equivalence-routed
	$(MAKE) r20-routed-checks r20-routed-checks-fail
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(R20_PNR_DIR)/final.v CHECK_CHAINS=$(R20_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R20_DIR)/checks SCAN_SHIFT_DIR=$(R20_DIR)/checks/scan_shift

# Further DRC draws on the 2.0 layout, four at a time, and the windows that
# the default draw and these have checked
R20_DRC_SEEDS := 2 3 4 5 6 7 8 9

.PHONY: r20-drc-draws $(foreach seed,$(R20_DRC_SEEDS),r20-drc-$(seed))

r20-drc-draws:
	$(MAKE) -j 4 $(foreach seed,$(R20_DRC_SEEDS),r20-drc-$(seed))
	$(PYTHON3) flow/drc_windows.py --die 150.66 150.66 $(R20_SIGNOFF_RUN) \
	    $(foreach seed,$(R20_DRC_SEEDS),build/signoff-20-drc-$(seed)) | tee $(R20_DIR)/drc_windows.txt

$(foreach seed,$(R20_DRC_SEEDS),r20-drc-$(seed)): r20-drc-%:
	$(SIGNOFF) run $(R20_CONFIG) --only drc --seed $* --out build/signoff-20-drc-$* -j 2

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views of release 2.0 beside those of 1.x, with Liberty at the 1.000 ns
# constraints and the spare cell list
r20-handoff: r20-layout
	$(R20_SUBMAKE) handoff HANDOFF_DIR=$(R20_HANDOFF_DIR) HANDOFF_WORK=$(R20_DIR)/h \
	    HANDOFF_SDC_PREFIX=constraints/itp12_ SIM_PERIOD=$(R20_PERIOD) \
	    SIM_DIR=$(R20_DIR)/tb SIM_FILES="$(ECO_SIM_FILES)" CASES_DIR=$(R20_DIR)/checks/tests
	$(PYTHON3) checks/spare_cells.py --reference $(R20_PNR_DIR)/6_spares.def --def $(R20_PNR_DIR)/final.def \
	    --settings flow/settings.tcl --variant flow/settings_20.tcl --chains $(R20_PNR_DIR)/scan_chains.tsv \
	    --list $(R20_HANDOFF_DIR)/itp_spare_cells.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow through placement with the project's placed checks, the early
# sign-off on the placed database, the equivalence of the placed netlist
# with the 1.1 RTL, and the lock and design checks of the configuration
r20-ci: $(R20_SYNTH_NETLIST) $(ECO_SRC)/applied
	$(SIGNOFF) run $(R20_CONFIG) --only lock,design --out build/signoff-20-ci -j $(THREADS)
	$(R20_SUBMAKE) place-reports
	$(MAKE) r20-project-checks r20-project-checks-fail
	$(SIGNOFF) run $(R20_CONFIG) --early $(R20_PNR_DIR)/9_detail_place.def --out build/signoff-20-early -j $(THREADS)
	$(MAKE) r20-equivalence-placed

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

r20-picture: r20-layout
	convert $(R20_PNR_DIR)/reports/routed.png -resize 800x -colors 64 doc/images/itp_routed_2.0.png
