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
                   PNR_TRIM_TCL=flow/lead_trim_22.tcl PNR_FINISH_FROM=15_lead_trim \
                   PLACED_DEF=$(R22_PNR_DIR)/9_detail_place.def PLACED_NETLIST=$(R22_PNR_DIR)/9_detail_place.v

.PHONY: r22-place r22-layout

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

r22-place: $(R22_SYNTH_NETLIST)
	$(R22_SUBMAKE) place-reports place-picture

r22-layout: $(R22_SYNTH_NETLIST)
	$(R22_SUBMAKE) route gds route-picture route-reports
