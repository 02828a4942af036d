# ==============================================================================
# release23.mk
# Layout, sign-off, checks, views and CI of release 2.3
# ==============================================================================

# Release 2.3 is the 2.2 netlist laid out again by the 2.2 flow with every
# signal pin where release 2.0 has it (flow/slot_pins_20.tsv, written from
# the routed 2.0 DEF by flow/slot_pins.py) and no scan chain starting or
# ending on a cfg_clk flop. 2.2 and 2.3 share their RTL and synthesis.
R23_DIR         := build/r23
R23_PNR_DIR     := $(R23_DIR)/pnr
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
