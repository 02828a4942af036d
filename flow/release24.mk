# ==============================================================================
# release24.mk
# Layout, sign-off, checks, views and CI of release 2.4
# ==============================================================================

# Release 2.4 is the 2.4 netlist laid out by the 2.3 flow on the pins of the
# 2.0 slot, with its own constraints for the port reset. tools/release24.mk
# names the 2.4 folders and synthesizes the netlist.
R24_CONFIG      := signoff/itp_24.toml
R24_SIGNOFF_RUN := build/signoff/itp-2.4
R24_HANDOFF_DIR := build/handoff-2.4
R24_SETTINGS    ?= flow/settings_24.tcl
R24_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(R24_PNR_DIR) PNR_NETLIST=$(R24_SYNTH_NETLIST) \
                   PNR_SDC_FUNC=$(R24_SDC_FUNC) PNR_SDC_MBIST=$(R24_SDC_MBIST) PNR_SDC_SHIFT=$(R24_SDC_SHIFT) \
                   PNR_SDC_SOURCED="$(R24_SDCS)" PNR_VARIANT_SETTINGS=$(R24_SETTINGS) \
                   PNR_PINS_TCL=flow/pins_slot.tcl PNR_PINS_DEPS=$(R23_PIN_FILE) \
                   PNR_MACROS_TCL=flow/macros_20.tcl PNR_CTS_TCL=flow/cts_22.tcl PNR_PLACE_START=6_spares \
                   PNR_TRIM_TCL=flow/lead_trim_22.tcl PNR_FINISH_FROM=16_eco_setup \
                   PLACED_DEF=$(R24_PNR_DIR)/9_detail_place.def PLACED_NETLIST=$(R24_PNR_DIR)/9_detail_place.v

.PHONY: r24-place r24-cts r24-layout

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

r24-place: $(R24_SYNTH_NETLIST)
	$(R24_SUBMAKE) place-reports place-picture

r24-cts: $(R24_SYNTH_NETLIST)
	$(R24_SUBMAKE) cts

r24-layout: $(R24_SYNTH_NETLIST)
	$(R24_SUBMAKE) route gds route-picture route-reports

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The configuration compares the pins with the routed 2.0 DEF, which the
# 2.0 chain of make signoff builds. It is not a prerequisite here, so a run
# without it fails rather than starting a second 2.0 layout.
.PHONY: r24-signoff r24-checks r24-placed-checks r24-placed-checks-fail

r24-signoff: r24-layout $(R24_SYNTH_NETLIST) $(R24_SRC)/applied
	$(SIGNOFF) run $(R24_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(R24_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist,period_ns=1.000 \
	    --out build/signoff-24-mbist-ir -j $(THREADS)
	$(MAKE) r24-critical-paths r24-checks

.PHONY: r24-critical-paths

r24-critical-paths:
	$(R24_SUBMAKE) critical-paths SIGNOFF_RUN=$(R24_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)

# The 2.0, 2.1 and 2.3 check rules read the 2.4 folders
R24_AS_20 = R20_PNR_DIR=$(R24_PNR_DIR) R20_CHECKS_DIR=$(R24_DIR)/checks R20_CHECKS_WORK=$(R24_DIR)/checks-work \
            R20_SIGNOFF_RUN=$(R24_SIGNOFF_RUN) R20_CLOCK_CASE= \
            -o $(R24_PNR_DIR)/final.odb -o $(R24_PNR_DIR)/9_detail_place.odb

R24_AS_21 = R21_PNR_DIR=$(R24_PNR_DIR) R21_CHECKS_DIR=$(R24_DIR)/checks R21_CHECKS_WORK=$(R24_DIR)/checks-work \
            -o $(R24_PNR_DIR)/final.odb -o $(R24_PNR_DIR)/final.v -o $(R24_PNR_DIR)/scan_chains.tsv

R24_AS_23 = R23_DIR=$(R24_DIR) R22_SYNTH_NETLIST=$(R24_SYNTH_NETLIST) \
            -o $(R24_SYNTH_NETLIST) -o $(R24_PNR_DIR)/9_detail_place.def -o $(R24_PNR_DIR)/9_detail_place.v \
            -o $(R24_PNR_DIR)/final.def -o $(R24_PNR_DIR)/final.v

# The gating bench runs on the 2.4 RTL and a 2.4 netlist in folders of its
# own. Its failure cases plant their faults in the macro gates of the 2.2
# RTL, which 2.4 keeps unchanged, so only the passing runs take the 2.4
# file list.
R24_GATING     = R22_GATING_DIR=$(R24_DIR)/gating R22_GATING_SRC=$(R24_SRC)
R24_GATING_RTL = R22_RTL_FILES="$(R24_RTL_FILES)"

r24-placed-checks: $(R24_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks $(R24_AS_20)
	$(MAKE) r23-pin-check r23-chain-ends $(R24_AS_23)

r24-placed-checks-fail: $(R24_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks-fail $(R24_AS_20)
	$(MAKE) r23-pin-check-fail r23-pin-file-fail r23-chain-ends-fail $(R24_AS_23)

# The routed netlist against the 2.4 RTL, the pins against the pin file and
# the pin file against the routed 2.0 layout, the chain ends and the checks
# of 2.2 on the 2.4 folders, each with its failure cases. The reset edge
# check of release 2.5 takes the 2.4 layout as its failure case.
r24-checks: r24-layout
	$(MAKE) r24-equivalence-routed
	$(MAKE) r23-pin-check r23-pin-check-fail $(R24_AS_23) R23_PIN_DEF=$(R24_PNR_DIR)/final.def
	$(MAKE) r23-pin-file-check r23-pin-file-fail $(R24_AS_23)
	$(MAKE) r23-chain-ends r23-chain-ends-fail $(R24_AS_23) R23_CHAIN_NETLIST=$(R24_PNR_DIR)/final.v
	$(MAKE) r20-routed-checks r20-routed-spare-check-fail $(R24_AS_20)
	$(MAKE) r21-reset-x-check $(R24_AS_21)
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(R24_PNR_DIR)/final.v CHECK_CHAINS=$(R24_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R24_DIR)/checks SCAN_SHIFT_DIR=$(R24_DIR)/checks/scan_shift
	$(MAKE) r22-gating $(R24_GATING) $(R24_GATING_RTL) R22_GATING_NETLIST=$(R24_PNR_DIR)/final.v \
	    R22_GATING_NETLIST_DIR=$(R24_DIR)/gating/netlist-pnr-final
	$(MAKE) r22-gating-fail $(R24_GATING) R22_GATING_NETLIST=$(R24_PNR_DIR)/final.v \
	    R22_GATING_NETLIST_DIR=$(R24_DIR)/gating/netlist-pnr-final

# Sign-off DRC draws on the 2.4 layout beside the default one
R24_DRC_SEEDS := 2 3 4 5

.PHONY: r24-drc-draws $(foreach seed,$(R24_DRC_SEEDS),r24-drc-$(seed))

$(foreach seed,$(R24_DRC_SEEDS),r24-drc-$(seed)): r24-drc-%:
	$(SIGNOFF) run $(R24_CONFIG) --only drc --seed $* --out build/signoff-24-drc-$* -j 2

r24-drc-draws:
	$(MAKE) -j 4 $(foreach seed,$(R24_DRC_SEEDS),r24-drc-$(seed))
	$(PYTHON3) flow/drc_windows.py --die 150.66 150.66 \
	    $(R24_SIGNOFF_RUN) $(foreach seed,$(R24_DRC_SEEDS),build/signoff-24-drc-$(seed)) | tee $(R24_DIR)/drc_windows.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views of release 2.4, read back at the 1.000 ns clock with every arc met.
# The abstract must equal 2.0's pin for pin, and every arc of each view must
# relate to its pin's clock.
.PHONY: r24-handoff r24-views

r24-views: r24-layout
	$(R24_SUBMAKE) handoff HANDOFF_DIR=$(R24_HANDOFF_DIR) HANDOFF_WORK=$(R24_DIR)/h \
	    HANDOFF_SDC_PREFIX=constraints/itp24_ SIM_PERIOD=$(R20_PERIOD) READBACK_PERIOD=1000 READBACK_REQUIRE_MET=1 \
	    SIM_DIR=$(R24_DIR)/tb SIM_FILES="$(R24_SIM_FILES)" CASES_DIR=$(R24_DIR)/checks/tests

r24-handoff: r24-views r20-handoff
	$(PYTHON3) checks/spare_cells.py --reference $(R24_PNR_DIR)/6_spares.def --def $(R24_PNR_DIR)/final.def \
	    --settings flow/settings.tcl --variant flow/settings_20.tcl --chains $(R24_PNR_DIR)/scan_chains.tsv \
	    --list $(R24_HANDOFF_DIR)/itp_spare_cells.txt
	$(PYTHON3) checks/abstract_compare.py --reference $(R20_HANDOFF_DIR)/itp.lef --candidate $(R24_HANDOFF_DIR)/itp.lef
	for mode in func mbist shift; do for corner in SS TT FF; do \
	    $(PYTHON3) checks/view_clocks.py --lib $(R24_HANDOFF_DIR)/itp_$${mode}_$${corner}.lib --mode $$mode || exit 1; \
	done; done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The 2.4 synthesis and flow through placement with the placed checks and
# their failure cases, the early sign-off, the equivalence of the placed
# netlist with the 2.4 RTL and its failure case (the 2.2 RTL), the lock,
# design and bench checks of the 2.4 configuration, the two new runs on the
# 2.2 RTL, and the gating bench on the 2.4 RTL and synthesized netlist with
# its failure cases
.PHONY: r24-ci

r24-ci: $(R24_SYNTH_NETLIST) $(R24_SRC)/applied
	$(SIGNOFF) run $(R24_CONFIG) --only lock,design,bench --out build/signoff-24-ci -j $(THREADS)
	$(MAKE) r24-bench-on-2.2
	$(R24_SUBMAKE) place-reports
	$(MAKE) r24-placed-checks r24-placed-checks-fail
	$(SIGNOFF) run $(R24_CONFIG) --early $(R24_PNR_DIR)/9_detail_place.def --out build/signoff-24-early -j $(THREADS)
	$(MAKE) r24-equivalence-placed
	$(MAKE) r22-gating $(R24_GATING) $(R24_GATING_RTL) R22_GATING_NETLIST=$(R24_SYNTH_NETLIST)
	$(MAKE) r22-gating-fail $(R24_GATING) R22_GATING_NETLIST=$(R24_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: r24-picture

r24-picture: r24-layout
	convert $(R24_PNR_DIR)/reports/routed.png -resize 800x -colors 64 doc/images/itp_routed_2.4.png
