# ==============================================================================
# release25.mk
# Layout, sign-off, checks, views and CI of release 2.5
# ==============================================================================

# Release 2.5 is the 2.5 netlist laid out by the 2.4 flow, with its settings
# and constraints, on the pins of the 2.0 slot. tools/release25.mk names the
# 2.5 folders and synthesizes the netlist.
R25_CONFIG      := signoff/itp_25.toml
R25_SIGNOFF_RUN := build/signoff/itp-2.5
R25_HANDOFF_DIR := build/handoff-2.5
R25_SETTINGS    ?= flow/settings_24.tcl
R25_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(R25_PNR_DIR) PNR_NETLIST=$(R25_SYNTH_NETLIST) \
                   PNR_SDC_FUNC=$(R25_SDC_FUNC) PNR_SDC_MBIST=$(R25_SDC_MBIST) PNR_SDC_SHIFT=$(R25_SDC_SHIFT) \
                   PNR_SDC_SOURCED="$(R25_SDCS)" PNR_VARIANT_SETTINGS=$(R25_SETTINGS) \
                   PNR_PINS_TCL=flow/pins_slot.tcl PNR_PINS_DEPS=$(R23_PIN_FILE) \
                   PNR_MACROS_TCL=flow/macros_20.tcl PNR_CTS_TCL=flow/cts_22.tcl PNR_PLACE_START=6_spares \
                   PNR_TRIM_TCL=flow/lead_trim_22.tcl PNR_FINISH_FROM=16_eco_setup \
                   PLACED_DEF=$(R25_PNR_DIR)/9_detail_place.def PLACED_NETLIST=$(R25_PNR_DIR)/9_detail_place.v

.PHONY: r25-place r25-cts r25-layout

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

r25-place: $(R25_SYNTH_NETLIST)
	$(R25_SUBMAKE) place-reports place-picture

r25-cts: $(R25_SYNTH_NETLIST)
	$(R25_SUBMAKE) cts

r25-layout: $(R25_SYNTH_NETLIST)
	$(R25_SUBMAKE) route gds route-picture route-reports

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The configuration compares the pins with the routed 2.0 DEF, which the
# 2.0 chain of make signoff builds. It is not a prerequisite here, so a run
# without it fails rather than starting a second 2.0 layout.
.PHONY: r25-signoff r25-checks r25-placed-checks r25-placed-checks-fail

r25-signoff: r25-layout $(R25_SYNTH_NETLIST) $(R25_SRC)/applied
	$(SIGNOFF) run $(R25_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(R25_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist,period_ns=1.000 \
	    --out build/signoff-25-mbist-ir -j $(THREADS)
	$(MAKE) r25-critical-paths r25-checks

.PHONY: r25-critical-paths

r25-critical-paths:
	$(R25_SUBMAKE) critical-paths SIGNOFF_RUN=$(R25_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)

# The 2.0, 2.1 and 2.3 check rules read the 2.5 folders
R25_AS_20 = R20_PNR_DIR=$(R25_PNR_DIR) R20_CHECKS_DIR=$(R25_DIR)/checks R20_CHECKS_WORK=$(R25_DIR)/checks-work \
            R20_SIGNOFF_RUN=$(R25_SIGNOFF_RUN) R20_CLOCK_CASE= \
            -o $(R25_PNR_DIR)/final.odb -o $(R25_PNR_DIR)/9_detail_place.odb

R25_AS_21 = R21_PNR_DIR=$(R25_PNR_DIR) R21_CHECKS_DIR=$(R25_DIR)/checks R21_CHECKS_WORK=$(R25_DIR)/checks-work \
            -o $(R25_PNR_DIR)/final.odb -o $(R25_PNR_DIR)/final.v -o $(R25_PNR_DIR)/scan_chains.tsv

R25_AS_23 = R23_DIR=$(R25_DIR) R22_SYNTH_NETLIST=$(R25_SYNTH_NETLIST) \
            -o $(R25_SYNTH_NETLIST) -o $(R25_PNR_DIR)/9_detail_place.def -o $(R25_PNR_DIR)/9_detail_place.v \
            -o $(R25_PNR_DIR)/final.def -o $(R25_PNR_DIR)/final.v

# The gating bench runs on the 2.5 RTL and a 2.5 netlist in folders of its
# own. Its failure cases plant their faults in the macro gates of the 2.2
# RTL, which 2.5 keeps unchanged, so only the passing runs take the 2.5
# file list.
R25_GATING     = R22_GATING_DIR=$(R25_DIR)/gating R22_GATING_SRC=$(R25_SRC)
R25_GATING_RTL = R22_RTL_FILES="$(R25_RTL_FILES)"

r25-placed-checks: $(R25_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks $(R25_AS_20)
	$(MAKE) r23-pin-check r23-chain-ends $(R25_AS_23)

r25-placed-checks-fail: $(R25_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks-fail $(R25_AS_20)
	$(MAKE) r23-pin-check-fail r23-pin-file-fail r23-chain-ends-fail $(R25_AS_23)

# The routed netlist against the 2.5 RTL, the pins against the pin file and
# the pin file against the routed 2.0 layout, the chain ends, the checks of
# 2.2 on the 2.5 folders and the reset edges, each with its failure cases
r25-checks: r25-layout
	$(MAKE) r25-equivalence-routed
	$(MAKE) r23-pin-check r23-pin-check-fail $(R25_AS_23) R23_PIN_DEF=$(R25_PNR_DIR)/final.def
	$(MAKE) r23-pin-file-check r23-pin-file-fail $(R25_AS_23)
	$(MAKE) r23-chain-ends r23-chain-ends-fail $(R25_AS_23) R23_CHAIN_NETLIST=$(R25_PNR_DIR)/final.v
	$(MAKE) r20-routed-checks r20-routed-spare-check-fail $(R25_AS_20)
	$(MAKE) r21-reset-x-check $(R25_AS_21)
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(R25_PNR_DIR)/final.v CHECK_CHAINS=$(R25_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R25_DIR)/checks SCAN_SHIFT_DIR=$(R25_DIR)/checks/scan_shift
	$(MAKE) r22-gating $(R25_GATING) $(R25_GATING_RTL) R22_GATING_NETLIST=$(R25_PNR_DIR)/final.v \
	    R22_GATING_NETLIST_DIR=$(R25_DIR)/gating/netlist-pnr-final
	$(MAKE) r22-gating-fail $(R25_GATING) R22_GATING_NETLIST=$(R25_PNR_DIR)/final.v \
	    R22_GATING_NETLIST_DIR=$(R25_DIR)/gating/netlist-pnr-final
	$(MAKE) r25-reset-edges-fail
	$(MAKE) r25-reset-edges

# The fall of rst_n to the five reset-closed outputs against the edge at
# which the logic behind them takes the reset (flow/reset_edges.tcl), on
# the sign-off inputs in func and mbist at SS and FF. u_unit_reset.stage_q
# is the one register that may take the fall, and passes it on one edge
# later. The failure case is the routed 2.4 layout, whose registers take the
# fall from the synchronizer: it must fail on the edge of that logic, not on
# a missing input.
R25_RESET_EDGE_RUNS := func_SS func_FF mbist_SS mbist_FF
R25_RESET_STAGES    := u_unit_reset.stage_q*

.PHONY: r25-reset-edges r25-reset-edges-fail

$(R25_DIR)/checks/reset_edges_%.txt: $(R25_SIGNOFF_RUN)/report.json flow/reset_edges.tcl
	mkdir -p $(@D)
	RESET_EDGES_MODE=$(word 1,$(subst _, ,$*)) RESET_EDGES_CORNER=$(word 2,$(subst _, ,$*)) \
	  RESET_EDGES_SIGNOFF=$(R25_SIGNOFF_RUN) RESET_EDGES_STAGES='$(R25_RESET_STAGES)' \
	  RESET_EDGES_REPORT=$@.part RESET_EDGES_THREADS=$(THREADS) \
	  $(TIMER) -threads $(THREADS) -no_splash -exit flow/reset_edges.tcl > $(@:.txt=.log) 2>&1 || { cat $@.part; exit 1; }
	grep -q "^PASS 5 of 5 outputs" $@.part
	mv $@.part $@

r25-reset-edges: $(foreach run,$(R25_RESET_EDGE_RUNS),$(R25_DIR)/checks/reset_edges_$(run).txt)
	cat $^

r25-reset-edges-fail: $(R24_SIGNOFF_RUN)/report.json flow/reset_edges.tcl
	mkdir -p $(R25_DIR)/checks-work
	if RESET_EDGES_MODE=func RESET_EDGES_CORNER=SS RESET_EDGES_SIGNOFF=$(R24_SIGNOFF_RUN) \
	    RESET_EDGES_STAGES='$(R25_RESET_STAGES)' RESET_EDGES_REPORT=$(R25_DIR)/checks-work/reset_edges_2.4.txt \
	    RESET_EDGES_THREADS=$(THREADS) \
	    $(TIMER) -threads $(THREADS) -no_splash -exit flow/reset_edges.tcl > $(R25_DIR)/checks-work/reset_edges_2.4.log 2>&1; then \
	  echo "reset edge check passed the 2.4 layout" >&2; exit 1; \
	fi
	grep "^worst first stage: .*, edge 1," $(R25_DIR)/checks-work/reset_edges_2.4.txt
	grep "^FAIL 5 in func at SS" $(R25_DIR)/checks-work/reset_edges_2.4.txt

# Sign-off DRC draws on the 2.5 layout beside the default one
R25_DRC_SEEDS := 2 3 4 5

.PHONY: r25-drc-draws $(foreach seed,$(R25_DRC_SEEDS),r25-drc-$(seed))

$(foreach seed,$(R25_DRC_SEEDS),r25-drc-$(seed)): r25-drc-%:
	$(SIGNOFF) run $(R25_CONFIG) --only drc --seed $* --out build/signoff-25-drc-$* -j 2

r25-drc-draws:
	$(MAKE) -j 4 $(foreach seed,$(R25_DRC_SEEDS),r25-drc-$(seed))
	$(PYTHON3) flow/drc_windows.py --die 150.66 150.66 \
	    $(R25_SIGNOFF_RUN) $(foreach seed,$(R25_DRC_SEEDS),build/signoff-25-drc-$(seed)) | tee $(R25_DIR)/drc_windows.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views of release 2.5, read back at the 1.000 ns clock with every arc met.
# The abstract must equal 2.0's pin for pin, and every arc of each view must
# relate to its pin's clock.
.PHONY: r25-handoff r25-views

r25-views: r25-layout
	$(R25_SUBMAKE) handoff HANDOFF_DIR=$(R25_HANDOFF_DIR) HANDOFF_WORK=$(R25_DIR)/h \
	    HANDOFF_SDC_PREFIX=constraints/itp24_ SIM_PERIOD=$(R20_PERIOD) READBACK_PERIOD=1000 READBACK_REQUIRE_MET=1 \
	    SIM_DIR=$(R25_DIR)/tb SIM_FILES="$(R25_SIM_FILES)" CASES_DIR=$(R25_DIR)/checks/tests

r25-handoff: r25-views r20-handoff
	$(PYTHON3) checks/spare_cells.py --reference $(R25_PNR_DIR)/6_spares.def --def $(R25_PNR_DIR)/final.def \
	    --settings flow/settings.tcl --variant flow/settings_20.tcl --chains $(R25_PNR_DIR)/scan_chains.tsv \
	    --list $(R25_HANDOFF_DIR)/itp_spare_cells.txt
	$(PYTHON3) checks/abstract_compare.py --reference $(R20_HANDOFF_DIR)/itp.lef --candidate $(R25_HANDOFF_DIR)/itp.lef
	for mode in func mbist shift; do for corner in SS TT FF; do \
	    $(PYTHON3) checks/view_clocks.py --lib $(R25_HANDOFF_DIR)/itp_$${mode}_$${corner}.lib --mode $$mode || exit 1; \
	done; done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The 2.5 synthesis and flow through placement with the placed checks and
# their failure cases, the early sign-off, the equivalence of the placed
# netlist with the 2.5 RTL and its failure case, the lock, design and bench
# checks of the 2.5 configuration, the 2.4 bench's clk reset run on the 2.2
# RTL, which must fail, and the gating bench on the 2.5 RTL and synthesized
# netlist with its failure cases
.PHONY: r25-ci

r25-ci: $(R25_SYNTH_NETLIST) $(R25_SRC)/applied
	$(SIGNOFF) run $(R25_CONFIG) --only lock,design,bench --out build/signoff-25-ci -j $(THREADS)
	$(MAKE) r24-bench-on-2.2
	$(R25_SUBMAKE) place-reports
	$(MAKE) r25-placed-checks r25-placed-checks-fail
	$(SIGNOFF) run $(R25_CONFIG) --early $(R25_PNR_DIR)/9_detail_place.def --out build/signoff-25-early -j $(THREADS)
	$(MAKE) r25-equivalence-placed
	$(MAKE) r22-gating $(R25_GATING) $(R25_GATING_RTL) R22_GATING_NETLIST=$(R25_SYNTH_NETLIST)
	$(MAKE) r22-gating-fail $(R25_GATING) R22_GATING_NETLIST=$(R25_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: r25-picture

r25-picture: r25-layout
	convert $(R25_PNR_DIR)/reports/routed.png -resize 800x -colors 64 doc/images/itp_routed_2.5.png
