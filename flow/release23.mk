# ==============================================================================
# release23.mk
# Layout, sign-off, checks, views and CI of release 2.3
# ==============================================================================

# Release 2.3 is the 2.2 netlist laid out again by the 2.2 flow with every
# signal pin where release 2.0 has it (flow/slot_pins_20.tsv, written from
# the routed 2.0 DEF by flow/slot_pins.py) and no scan chain starting or
# ending on a cfg_clk flop. 2.2 and 2.3 share their RTL and synthesis.
# tools/release23.mk names the 2.3 folders.
R23_CONFIG      := signoff/itp_23.toml
R23_SIGNOFF_RUN := build/signoff/itp-2.3
R23_HANDOFF_DIR := build/handoff-2.3
R23_PIN_FILE    := flow/slot_pins_20.tsv
R23_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(R23_PNR_DIR) PNR_NETLIST=$(R22_SYNTH_NETLIST) \
                   PNR_SDC_FUNC=$(R12_SDC_FUNC) PNR_SDC_MBIST=$(R12_SDC_MBIST) PNR_SDC_SHIFT=$(R12_SDC_SHIFT) \
                   PNR_SDC_SOURCED="$(R12_SDCS)" PNR_VARIANT_SETTINGS=flow/settings_23.tcl \
                   PNR_PINS_TCL=flow/pins_slot.tcl PNR_PINS_DEPS=$(R23_PIN_FILE) \
                   PNR_MACROS_TCL=flow/macros_20.tcl PNR_CTS_TCL=flow/cts_22.tcl PNR_PLACE_START=6_spares \
                   PNR_TRIM_TCL=flow/lead_trim_22.tcl PNR_FINISH_FROM=15_lead_trim \
                   PLACED_DEF=$(R23_PNR_DIR)/9_detail_place.def PLACED_NETLIST=$(R23_PNR_DIR)/9_detail_place.v

.PHONY: r23-place r23-cts r23-layout

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

r23-place: $(R22_SYNTH_NETLIST)
	$(R23_SUBMAKE) place-reports place-picture

r23-cts: $(R22_SYNTH_NETLIST)
	$(R23_SUBMAKE) cts

r23-layout: $(R22_SYNTH_NETLIST)
	$(R23_SUBMAKE) route gds route-picture route-reports

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The configuration compares the pins with the routed 2.0 DEF, which the
# 2.0 chain of make signoff builds. It is not a prerequisite here, so a run
# without it fails rather than starting a second 2.0 layout.
.PHONY: r23-signoff r23-checks r23-placed-checks r23-placed-checks-fail

r23-signoff: r23-layout $(R22_SYNTH_NETLIST) $(R22_SRC)/applied
	$(SIGNOFF) run $(R23_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(R23_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist,period_ns=1.000 \
	    --out build/signoff-23-mbist-ir -j $(THREADS)
	$(R23_SUBMAKE) critical-paths SIGNOFF_RUN=$(R23_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)
	$(MAKE) r23-checks
	$(MAKE) r23-lead-spread

# The router's SRAM leads against sign-off's on the three layouts of the
# slot, from which the trim guards are set (plan section 13.5)
.PHONY: r23-lead-spread

r23-lead-spread:
	for release in 20 22 23; do \
	    $(PYTHON3) flow/lead_spread.py --trim build/r$$release/pnr/reports/sram_lead_trim.txt \
	        --figures build/r$$release/checks/clock_figures.txt --name r$$release || exit 1; \
	done | tee $(R23_DIR)/lead_spread.txt

# The 2.0 and 2.1 check rules read the 2.3 folders, as for 2.2
R23_AS_20 = R20_PNR_DIR=$(R23_PNR_DIR) R20_CHECKS_DIR=$(R23_DIR)/checks R20_CHECKS_WORK=$(R23_DIR)/checks-work \
            R20_SIGNOFF_RUN=$(R23_SIGNOFF_RUN) R20_CLOCK_CASE= \
            -o $(R23_PNR_DIR)/final.odb -o $(R23_PNR_DIR)/9_detail_place.odb

R23_AS_21 = R21_PNR_DIR=$(R23_PNR_DIR) R21_CHECKS_DIR=$(R23_DIR)/checks R21_CHECKS_WORK=$(R23_DIR)/checks-work \
            -o $(R23_PNR_DIR)/final.odb -o $(R23_PNR_DIR)/final.v -o $(R23_PNR_DIR)/scan_chains.tsv

# The gating bench of the routed 2.3 netlist runs in folders of its own
R23_GATING = R22_GATING_NETLIST=$(R23_PNR_DIR)/final.v R22_GATING_NETLIST_DIR=$(R23_DIR)/gating/netlist-pnr-final \
             R22_GATING_CASES=$(R23_DIR)/gating/cases

r23-placed-checks: $(R23_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks $(R23_AS_20)
	$(MAKE) r23-pin-check r23-chain-ends

r23-placed-checks-fail: $(R23_PNR_DIR)/9_detail_place.def
	$(MAKE) r20-project-checks-fail $(R23_AS_20)
	$(MAKE) r23-pin-check-fail r23-pin-file-fail r23-chain-ends-fail

# The routed netlist against the 2.2 RTL, the pins against the pin file and
# the pin file against the routed 2.0 layout, the chain ends, and the checks
# of 2.2 on the 2.3 folders, each with its failure cases. The 2.2 chain list
# must fail the chain end check.
r23-checks: r23-layout
	$(MAKE) r23-equivalence-routed
	$(MAKE) r23-pin-check r23-pin-check-fail R23_PIN_DEF=$(R23_PNR_DIR)/final.def
	$(MAKE) r23-pin-file-check r23-pin-file-fail
	$(MAKE) r23-chain-ends r23-chain-ends-fail R23_CHAIN_NETLIST=$(R23_PNR_DIR)/final.v
	if $(PYTHON3) checks/chain_ends.py check --netlist $(R22_PNR_DIR)/final.v --chains $(R22_PNR_DIR)/scan_chains.tsv \
	    > $(R23_DIR)/checks-work/chain_ends_22.txt; then \
	  echo "chain end check passed the 2.2 chain list"; exit 1; \
	fi
	grep "^FAIL chain 4 head u_cfg_port.u_ack_sync.stable_q" $(R23_DIR)/checks-work/chain_ends_22.txt
	$(MAKE) r20-routed-checks r20-routed-spare-check-fail $(R23_AS_20)
	$(MAKE) r21-reset-x-check $(R23_AS_21)
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(R23_PNR_DIR)/final.v CHECK_CHAINS=$(R23_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R23_DIR)/checks SCAN_SHIFT_DIR=$(R23_DIR)/checks/scan_shift
	$(MAKE) r22-gating r22-gating-fail $(R23_GATING)

# Sign-off DRC draws on the 2.3 layout beside the default one
R23_DRC_SEEDS := 2 3 4 5

.PHONY: r23-drc-draws $(foreach seed,$(R23_DRC_SEEDS),r23-drc-$(seed))

$(foreach seed,$(R23_DRC_SEEDS),r23-drc-$(seed)): r23-drc-%:
	$(SIGNOFF) run $(R23_CONFIG) --only drc --seed $* --out build/signoff-23-drc-$* -j 2

r23-drc-draws:
	$(MAKE) -j 4 $(foreach seed,$(R23_DRC_SEEDS),r23-drc-$(seed))
	$(PYTHON3) flow/drc_windows.py --die 150.66 150.66 \
	    $(R23_SIGNOFF_RUN) $(foreach seed,$(R23_DRC_SEEDS),build/signoff-23-drc-$(seed)) | tee $(R23_DIR)/drc_windows.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views of release 2.3, read back at the 1.000 ns clock with every arc met.
# The abstract must equal 2.0's pin for pin, and 2.2's, whose pins moved,
# must fail the same comparison. Every arc of each 2.3 view must relate to
# its pin's clock, and the 2.2 func view at SS, whose scan_in[4] arcs
# relate to cfg_clk, must fail that check. The 2.2 view must also fail the
# read-back with every arc required as R18 read it, at a 1,111 ps clk
# whose edges fall 1 ps before a cfg_clk edge. Each 2.3 Liberty view at SS
# is also read back with the 2.1 abstract, as a top built for 2.1 would.
.PHONY: r23-handoff r23-views

R23_READBACK_21 = $(R23_DIR)/h/readback-2.1
r23_readback_21 = READBACK_LEF=$(R21_HANDOFF_DIR)/itp.lef READBACK_LIB=$(R23_HANDOFF_DIR)/itp_$(1)_SS.lib \
                  READBACK_MODE=$(1) READBACK_DIR=$(R23_READBACK_21) READBACK_REPORT=$(R23_READBACK_21)/itp_$(1)_SS.txt \
                  READBACK_PERIOD=1000 READBACK_REQUIRE_MET=1 \
                  $(HANDOFF_CMD) -log $(R23_READBACK_21)/itp_$(1)_SS.log flow/handoff_readback.tcl

r23-views: r23-layout
	$(R23_SUBMAKE) handoff HANDOFF_DIR=$(R23_HANDOFF_DIR) HANDOFF_WORK=$(R23_DIR)/h \
	    HANDOFF_SDC_PREFIX=constraints/itp12_ SIM_PERIOD=$(R20_PERIOD) READBACK_PERIOD=1000 READBACK_REQUIRE_MET=1 \
	    SIM_DIR=$(R23_DIR)/tb SIM_FILES="$(R22_SIM_FILES)" CASES_DIR=$(R23_DIR)/checks/tests

r23-handoff: r23-views r22-handoff r21-handoff
	$(PYTHON3) checks/spare_cells.py --reference $(R23_PNR_DIR)/6_spares.def --def $(R23_PNR_DIR)/final.def \
	    --settings flow/settings.tcl --variant flow/settings_20.tcl --chains $(R23_PNR_DIR)/scan_chains.tsv \
	    --list $(R23_HANDOFF_DIR)/itp_spare_cells.txt
	$(PYTHON3) checks/abstract_compare.py --reference $(R20_HANDOFF_DIR)/itp.lef --candidate $(R23_HANDOFF_DIR)/itp.lef
	if $(PYTHON3) checks/abstract_compare.py --reference $(R20_HANDOFF_DIR)/itp.lef \
	    --candidate $(R22_HANDOFF_DIR)/itp.lef > $(R23_DIR)/h/abstract_22.txt; then \
	  echo "abstract comparison passed the 2.2 abstract"; exit 1; \
	fi
	tail -n 1 $(R23_DIR)/h/abstract_22.txt
	for mode in func mbist shift; do for corner in SS TT FF; do \
	    $(PYTHON3) checks/view_clocks.py --lib $(R23_HANDOFF_DIR)/itp_$${mode}_$${corner}.lib --mode $$mode || exit 1; \
	done; done
	if $(PYTHON3) checks/view_clocks.py --lib $(R22_HANDOFF_DIR)/itp_func_SS.lib --mode func \
	    > $(R23_DIR)/h/view_clocks_22.txt; then \
	  echo "view clock check passed the 2.2 func view at SS"; exit 1; \
	fi
	grep "^FAIL scan_in\[4\] relates to cfg_clk" $(R23_DIR)/h/view_clocks_22.txt
	mkdir -p $(R23_READBACK_21) $(R23_DIR)/h/readback-2.2
	if READBACK_LEF=$(R22_HANDOFF_DIR)/itp.lef READBACK_LIB=$(R22_HANDOFF_DIR)/itp_func_SS.lib READBACK_MODE=func \
	    READBACK_DIR=$(R23_DIR)/h/readback-2.2 READBACK_REPORT=$(R23_DIR)/h/readback-2.2/itp_func_SS.txt \
	    READBACK_PERIOD=1111 READBACK_REQUIRE_MET=1 \
	    $(HANDOFF_CMD) -log $(R23_DIR)/h/readback-2.2/itp_func_SS.log flow/handoff_readback.tcl; then \
	  echo "read-back passed the 2.2 func view at SS with an arc under 0 ps"; exit 1; \
	fi
	grep "arcs of .* under 0 ps: max" $(R23_DIR)/h/readback-2.2/itp_func_SS.log
	$(call r23_readback_21,func)
	$(call r23_readback_21,mbist)
	$(call r23_readback_21,shift)
	cat $(R23_READBACK_21)/*.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The 2.2 synthesis, which 2.3 shares, and the 2.3 flow through placement
# with the placed checks (pins against the pin file, chain ends) and their
# failure cases (a moved pin, a pin file generator fed a pin off its track,
# a dropped and an added pin, a cfg_clk flop at a chain head), the early
# sign-off, the equivalence of the placed netlist with the 2.2 RTL and its
# failure case (a stopped macro gate), the
# lock, design and bench checks of the 2.3 configuration, and the gating
# bench on the RTL and the synthesized netlist with its failure cases
.PHONY: r23-ci

r23-ci: $(R22_SYNTH_NETLIST) $(R22_SRC)/applied
	$(SIGNOFF) run $(R23_CONFIG) --only lock,design,bench --out build/signoff-23-ci -j $(THREADS)
	$(R23_SUBMAKE) place-reports
	$(MAKE) r23-placed-checks r23-placed-checks-fail
	$(SIGNOFF) run $(R23_CONFIG) --early $(R23_PNR_DIR)/9_detail_place.def --out build/signoff-23-early -j $(THREADS)
	$(MAKE) r23-equivalence-placed
	$(MAKE) r22-gating r22-gating-fail

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: r23-picture

r23-picture: r23-layout
	convert $(R23_PNR_DIR)/reports/routed.png -resize 800x -colors 64 doc/images/itp_routed_2.3.png
