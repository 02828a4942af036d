# ==============================================================================
# release22.mk
# Layout, sign-off, checks, views and CI of release 2.2
# ==============================================================================

# Release 2.2 is a new layout of the 2.2 RTL (the 2.1 function with a clock
# gate on each macro) by the 2.0 flow: the same slot, macro fields, pins,
# power grid, M7 reservation and spare cells, with the macro clock branch
# built through the gates (flow/cts_22.tcl) and its leads trimmed behind
# them (flow/lead_trim_22.tcl). The netlist comes from tools/release22.mk.
R22_CONFIG      := signoff/itp_22.toml
R22_SIGNOFF_RUN := build/signoff/itp-2.2
R22_HANDOFF_DIR := build/handoff-2.2
R22_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(R22_PNR_DIR) PNR_NETLIST=$(R22_SYNTH_NETLIST) \
                   PNR_SDC_FUNC=$(R12_SDC_FUNC) PNR_SDC_MBIST=$(R12_SDC_MBIST) PNR_SDC_SHIFT=$(R12_SDC_SHIFT) \
                   PNR_SDC_SOURCED="$(R12_SDCS)" PNR_VARIANT_SETTINGS=flow/settings_22.tcl \
                   PNR_MACROS_TCL=flow/macros_20.tcl PNR_CTS_TCL=flow/cts_22.tcl PNR_PLACE_START=6_spares \
                   PNR_TRIM_TCL=flow/lead_trim_22.tcl PNR_FINISH_FROM=16_eco_setup \
                   PLACED_DEF=$(R22_PNR_DIR)/9_detail_place.def PLACED_NETLIST=$(R22_PNR_DIR)/9_detail_place.v

.PHONY: r22-place r22-cts r22-layout

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

r22-place: $(R22_SYNTH_NETLIST)
	$(R22_SUBMAKE) place-reports place-picture

# Func setup mended on the trimmed database, after the shift stage's hold
# buffers. The rule serves the 2.2 folder that R22_SUBMAKE names.
$(PNR_DIR)/16_eco_setup.odb: $(PNR_DIR)/15_lead_trim.odb flow/eco_setup.tcl $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/16_eco_setup.log flow/eco_setup.tcl

# The clock tree stage alone, whose SRAM lead report is read before routing
r22-cts: $(R22_SYNTH_NETLIST)
	$(R22_SUBMAKE) cts

r22-layout: $(R22_SYNTH_NETLIST)
	$(R22_SUBMAKE) route gds route-picture route-reports

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The configuration, the BIST workload's IR run with the 1.0 GHz macro
# powers, the critical paths, and the project's checks and equivalence job
.PHONY: r22-signoff r22-checks r22-placed-checks r22-placed-checks-fail

r22-signoff: r22-layout $(R22_SYNTH_NETLIST) $(R22_SRC)/applied
	$(SIGNOFF) run $(R22_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(R22_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist,period_ns=1.000 \
	    --out build/signoff-22-mbist-ir -j $(THREADS)
	$(R22_SUBMAKE) critical-paths SIGNOFF_RUN=$(R22_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)
	$(MAKE) r22-checks

# The 2.0 check rules read the 2.2 folders. The 2.2 layout keeps the 2.0
# floorplan, pins and spare cells, so the 2.0 settings and failure cases
# apply as they stand, and the clock figures are measured on the 2.2
# sign-off inputs.
R22_AS_20 = R20_PNR_DIR=$(R22_PNR_DIR) R20_CHECKS_DIR=$(R22_DIR)/checks R20_CHECKS_WORK=$(R22_DIR)/checks-work \
            R20_SIGNOFF_RUN=$(R22_SIGNOFF_RUN) R20_CLOCK_CASE= \
            -o $(R22_PNR_DIR)/final.odb -o $(R22_PNR_DIR)/9_detail_place.odb

# The reset check of the 2.1 netlist reads CONTROL bit 3, which 2.2 keeps.
R22_AS_21 = R21_PNR_DIR=$(R22_PNR_DIR) R21_CHECKS_DIR=$(R22_DIR)/checks R21_CHECKS_WORK=$(R22_DIR)/checks-work \
            -o $(R22_PNR_DIR)/final.odb -o $(R22_PNR_DIR)/final.v -o $(R22_PNR_DIR)/scan_chains.tsv

r22-placed-checks: $(R22_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks $(R22_AS_20)

r22-placed-checks-fail: $(R22_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks-fail $(R22_AS_20)

# The routed netlist against the 2.2 RTL, and the project's checks of the
# routed layout: floorplan, spare cells, clock figures, reset state, scan
# shift, SLVT share, BIST paths and the macro gates, each with the failure
# cases that the layout allows
r22-checks: r22-layout
	$(MAKE) r22-equivalence-routed
	$(MAKE) r20-routed-checks r20-routed-spare-check-fail $(R22_AS_20)
	$(MAKE) r21-reset-x-check $(R22_AS_21)
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(R22_PNR_DIR)/final.v CHECK_CHAINS=$(R22_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R22_DIR)/checks SCAN_SHIFT_DIR=$(R22_DIR)/checks/scan_shift
	$(MAKE) r22-gating r22-gating-fail R22_GATING_NETLIST=$(R22_PNR_DIR)/final.v

# Sign-off DRC draws on the 2.2 layout beside the default one, and the
# windows that they checked
R22_DRC_SEEDS := 2 3 4 5

.PHONY: r22-drc-draws $(foreach seed,$(R22_DRC_SEEDS),r22-drc-$(seed))

$(foreach seed,$(R22_DRC_SEEDS),r22-drc-$(seed)): r22-drc-%:
	$(SIGNOFF) run $(R22_CONFIG) --only drc --seed $* --out build/signoff-22-drc-$* -j 2

r22-drc-draws:
	$(MAKE) -j 4 $(foreach seed,$(R22_DRC_SEEDS),r22-drc-$(seed))
	$(PYTHON3) flow/drc_windows.py --die 150.66 150.66 \
	    $(R22_SIGNOFF_RUN) $(foreach seed,$(R22_DRC_SEEDS),build/signoff-22-drc-$(seed)) | tee $(R22_DIR)/drc_windows.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views of release 2.2 beside those of 2.0 and 2.1, with Liberty at the 2.2
# constraints and the spare cell list, and the abstract compared pin for pin
# with that of 2.0. The 2.2 pins keep the edges, layers and spans of 2.0,
# but the pin stage places them afresh from the 2.2 netlist, so the
# comparison fails on their positions (run record R18).
.PHONY: r22-handoff

r22-handoff: r22-layout r20-handoff
	$(R22_SUBMAKE) handoff HANDOFF_DIR=$(R22_HANDOFF_DIR) HANDOFF_WORK=$(R22_DIR)/h \
	    HANDOFF_SDC_PREFIX=constraints/itp12_ SIM_PERIOD=$(R20_PERIOD) \
	    SIM_DIR=$(R22_DIR)/tb SIM_FILES="$(R22_SIM_FILES)" CASES_DIR=$(R22_DIR)/checks/tests
	$(PYTHON3) checks/spare_cells.py --reference $(R22_PNR_DIR)/6_spares.def --def $(R22_PNR_DIR)/final.def \
	    --settings flow/settings.tcl --variant flow/settings_20.tcl --chains $(R22_PNR_DIR)/scan_chains.tsv \
	    --list $(R22_HANDOFF_DIR)/itp_spare_cells.txt
	$(PYTHON3) checks/abstract_compare.py --reference $(R20_HANDOFF_DIR)/itp.lef --candidate $(R22_HANDOFF_DIR)/itp.lef

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The 2.2 synthesis and flow through placement with the placed checks, the
# early sign-off on the placed database, the equivalence of the placed
# netlist with the 2.2 RTL, the lock, design and bench checks of the
# configuration, and the gating bench with its failure cases
.PHONY: r22-ci

r22-ci: $(R22_SYNTH_NETLIST) $(R22_SRC)/applied
	$(SIGNOFF) run $(R22_CONFIG) --only lock,design,bench --out build/signoff-22-ci -j $(THREADS)
	$(R22_SUBMAKE) place-reports
	$(MAKE) r22-placed-checks r22-placed-checks-fail
	$(SIGNOFF) run $(R22_CONFIG) --early $(R22_PNR_DIR)/9_detail_place.def --out build/signoff-22-early -j $(THREADS)
	$(MAKE) r22-equivalence-placed
	$(MAKE) r22-gating r22-gating-fail

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: r22-picture

r22-picture: r22-layout
	convert $(R22_PNR_DIR)/reports/routed.png -resize 800x -colors 64 doc/images/itp_routed_2.2.png
