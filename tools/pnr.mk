# ============================================================================
# pnr.mk
# Layout stages from floorplan to final database, run by laypnr
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and folders
# ----------------------------------------------------------------------------

PNR           ?= laypnr
PNR_THREADS   ?= 8
PNR_DIR       ?= build/pnr
PNR_NETLIST   ?= build/synth/itp.v
PNR_SDC_FUNC  ?= constraints/itp_func.sdc
PNR_SDC_MBIST ?= constraints/itp_mbist.sdc
PNR_SDC_SHIFT ?= constraints/itp_shift.sdc
PNR_HOOKS     ?= tools/pnr_hooks.tcl

# A derivative layout names its own settings, pin, macro and clock tree
# scripts and a stage ahead of global placement.
PNR_VARIANT_SETTINGS ?=
PNR_MACROS_TCL       ?= flow/macros.tcl
PNR_CTS_TCL          ?= flow/cts.tcl
PNR_PLACE_START      ?= 6_scan_swap
PNR_FINISH_FROM      ?= 14_eco_shift
PNR_TRIM_TCL         ?= flow/lead_trim.tcl
PNR_PINS_TCL         ?= flow/pins.tcl
PNR_PINS_DEPS        ?=
export PNR_VARIANT_SETTINGS PNR_PLACE_START

PNR_COMMON    := flow/settings.tcl $(PNR_VARIANT_SETTINGS)
ROUTE_COMMON  := $(PNR_COMMON) flow/route_settings.tcl $(PNR_HOOKS)

# Files that the mode constraints source
PNR_SDC_SOURCED ?= constraints/itp_environment.sdc constraints/itp_ports.sdc constraints/itp_crossings.sdc

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) \
          PNR_SDC_FUNC=$(PNR_SDC_FUNC) PNR_SDC_MBIST=$(PNR_SDC_MBIST) \
          PNR_SDC_SHIFT=$(PNR_SDC_SHIFT) PNR_HOOKS=$(PNR_HOOKS)
PNR_CMD = $(PNR) -threads $(PNR_THREADS) -no_splash -exit
PNR_RUN = mkdir -p $(PNR_DIR)/logs && $(PNR_ENV) $(PNR_CMD)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) flow/floorplan.tcl flow/m7_reserve.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_MACROS_TCL) $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/2_macros.log $(PNR_MACROS_TCL)

$(PNR_DIR)/3_taps.odb: $(PNR_DIR)/2_macros.odb flow/taps.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/3_taps.log flow/taps.tcl

$(PNR_DIR)/4_pdn.odb: $(PNR_DIR)/3_taps.odb flow/pdn.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/4_pdn.log flow/pdn.tcl

$(PNR_DIR)/5_pins.odb: $(PNR_DIR)/4_pdn.odb $(PNR_PINS_TCL) $(PNR_PINS_DEPS) $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/5_pins.log $(PNR_PINS_TCL)

$(PNR_DIR)/6_scan_swap.odb: $(PNR_DIR)/5_pins.odb flow/scan_swap.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/6_scan_swap.log flow/scan_swap.tcl

$(PNR_DIR)/6_spares.odb: $(PNR_DIR)/6_scan_swap.odb flow/spares.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/6_spares.log flow/spares.tcl

$(PNR_DIR)/7_global_place.odb: $(PNR_DIR)/$(PNR_PLACE_START).odb flow/global_place.tcl $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/7_global_place.log flow/global_place.tcl

$(PNR_DIR)/8_scan_stitch.odb: $(PNR_DIR)/7_global_place.odb flow/scan_stitch.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/8_scan_stitch.log flow/scan_stitch.tcl

$(PNR_DIR)/9_detail_place.odb: $(PNR_DIR)/8_scan_stitch.odb flow/detail_place.tcl $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/9_detail_place.log flow/detail_place.tcl

$(PNR_DIR)/reports/place_%.txt: $(PNR_DIR)/9_detail_place.odb flow/report_place.tcl $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(PNR_SDC_MBIST)
	mkdir -p $(PNR_DIR)/logs && PLACE_MODE=$* $(PNR_ENV) $(PNR_CMD) -log $(PNR_DIR)/logs/report_place_$*.log flow/report_place.tcl

# ----------------------------------------------------------------------------
# Clock tree to final database
# ----------------------------------------------------------------------------

$(PNR_DIR)/10_cts.odb: $(PNR_DIR)/9_detail_place.odb $(PNR_CTS_TCL) $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/10_cts.log $(PNR_CTS_TCL)

$(PNR_DIR)/11_global_route.odb: $(PNR_DIR)/10_cts.odb flow/global_route.tcl $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/11_global_route.log flow/global_route.tcl

$(PNR_DIR)/12_detail_route.odb: $(PNR_DIR)/11_global_route.odb flow/detail_route.tcl $(ROUTE_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/12_detail_route.log flow/detail_route.tcl

# Hold is mended on the routed database, first in the functional mode and
# then in shift, where the scan enable and the reset pins are timed.
$(PNR_DIR)/13_eco_func.odb: $(PNR_DIR)/12_detail_route.odb flow/eco.tcl $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	mkdir -p $(PNR_DIR)/logs && ECO_MODE=func ECO_FROM=12_detail_route ECO_TO=13_eco_func \
	  $(PNR_ENV) $(PNR_CMD) -log $(PNR_DIR)/logs/13_eco_func.log flow/eco.tcl

$(PNR_DIR)/14_eco_shift.odb: $(PNR_DIR)/13_eco_func.odb flow/eco.tcl $(PNR_SDC_SHIFT) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	mkdir -p $(PNR_DIR)/logs && ECO_MODE=shift ECO_FROM=13_eco_func ECO_TO=14_eco_shift \
	  $(PNR_ENV) $(PNR_CMD) -log $(PNR_DIR)/logs/14_eco_shift.log flow/eco.tcl

# A derivative trims its SRAM clock leads on the routed database.
$(PNR_DIR)/15_lead_trim.odb: $(PNR_DIR)/14_eco_shift.odb $(PNR_TRIM_TCL) $(PNR_SDC_FUNC) $(PNR_SDC_SOURCED) $(ROUTE_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/logs/15_lead_trim.log $(PNR_TRIM_TCL)

$(PNR_DIR)/final.odb: $(PNR_DIR)/$(PNR_FINISH_FROM).odb flow/finish.tcl $(ROUTE_COMMON)
	mkdir -p $(PNR_DIR)/logs && PNR_ROUTED=$(PNR_FINISH_FROM) $(PNR_ENV) $(PNR_CMD) -log $(PNR_DIR)/logs/15_finish.log flow/finish.tcl

$(PNR_DIR)/reports/route_final_%.txt: $(PNR_DIR)/final.odb flow/report_route.tcl $(ROUTE_COMMON) \
    $(PNR_SDC_FUNC) $(PNR_SDC_MBIST) $(PNR_SDC_SHIFT) $(PNR_SDC_SOURCED)
	mkdir -p $(PNR_DIR)/logs && ROUTE_MODE=$* $(PNR_ENV) $(PNR_CMD) -log $(PNR_DIR)/logs/report_final_$*.log flow/report_route.tcl

# Each stage writes its DEF, and the last ones their netlists, with the database
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;
$(PNR_DIR)/9_detail_place.v: $(PNR_DIR)/9_detail_place.odb ;
$(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan place place-reports cts route route-reports

floorplan: $(PNR_DIR)/5_pins.odb

place: $(PNR_DIR)/9_detail_place.odb

place-reports: $(PNR_DIR)/reports/place_func.txt $(PNR_DIR)/reports/place_mbist.txt

cts: $(PNR_DIR)/10_cts.odb

route: $(PNR_DIR)/final.odb

route-reports: $(PNR_DIR)/reports/route_final_func.txt $(PNR_DIR)/reports/route_final_mbist.txt \
    $(PNR_DIR)/reports/route_final_shift.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/h
HANDOFF_THREADS ?= 4

HANDOFF_ENV = PNR_DIR=$(PNR_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_CMD = $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit

$(HANDOFF_WORK)/itp_abstract.lef: $(PNR_DIR)/final.odb flow/abstract.tcl $(PNR_COMMON)
	mkdir -p $(@D)
	$(HANDOFF_ENV) ABSTRACT_LEF=$@ $(HANDOFF_CMD) -log $(HANDOFF_WORK)/abstract.log flow/abstract.tcl

# The platform has one set of extraction rules, so the three corners take
# the same extraction.
$(HANDOFF_DIR)/itp_SS.spef $(HANDOFF_DIR)/itp_TT.spef $(HANDOFF_DIR)/itp_FF.spef &: \
    $(PNR_DIR)/final.odb flow/extract.tcl $(PNR_COMMON)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) SPEF_FILE=$(HANDOFF_DIR)/itp_SS.spef $(HANDOFF_CMD) -log $(HANDOFF_WORK)/extract.log flow/extract.tcl
	cp $(HANDOFF_DIR)/itp_SS.spef $(HANDOFF_DIR)/itp_TT.spef
	cp $(HANDOFF_DIR)/itp_SS.spef $(HANDOFF_DIR)/itp_FF.spef

# One session for each mode and corner, with only that corner loaded
timing_model = $(HANDOFF_ENV) MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_SDC=$(HANDOFF_WORK)/model_$(1).sdc \
               MODEL_SPEF=$(HANDOFF_DIR)/itp_$(2).spef MODEL_LIB=$@ \
               $(HANDOFF_CMD) -log $(HANDOFF_WORK)/model_$(1)_$(2).log flow/timing_model.tcl

TIMING_MODEL_DEPS := $(PNR_DIR)/final.odb flow/timing_model.tcl $(PNR_COMMON)

$(HANDOFF_DIR)/itp_func_%.lib: $(HANDOFF_DIR)/itp_%.spef $(HANDOFF_WORK)/model_func.sdc $(TIMING_MODEL_DEPS)
	$(call timing_model,func,$*)

$(HANDOFF_DIR)/itp_mbist_%.lib: $(HANDOFF_DIR)/itp_%.spef $(HANDOFF_WORK)/model_mbist.sdc $(TIMING_MODEL_DEPS)
	$(call timing_model,mbist,$*)

$(HANDOFF_DIR)/itp_shift_%.lib: $(HANDOFF_DIR)/itp_%.spef $(HANDOFF_WORK)/model_shift.sdc $(TIMING_MODEL_DEPS)
	$(call timing_model,shift,$*)

# ----------------------------------------------------------------------------
# Hand-off read-back
# ----------------------------------------------------------------------------

# Each Liberty view is linked with the abstract in a top session of its own
readback = READBACK_LEF=$(1) READBACK_LIB=$(2) READBACK_MODE=$(3) READBACK_DIR=$(HANDOFF_WORK)/readback \
           READBACK_REPORT=$(4) READBACK_PERIOD=$(READBACK_PERIOD) READBACK_REQUIRE_MET=$(READBACK_REQUIRE_MET) \
           $(HANDOFF_CMD) -log $(basename $(4)).log flow/handoff_readback.tcl

$(HANDOFF_WORK)/readback/itp_%.txt: $(HANDOFF_DIR)/itp.lef $(HANDOFF_DIR)/itp_%.lib flow/handoff_readback.tcl
	mkdir -p $(@D)
	$(call readback,$(HANDOFF_DIR)/itp.lef,$(HANDOFF_DIR)/itp_$*.lib,$(word 1,$(subst _, ,$*)),$@)

# A view with one pin renamed must stop the read-back
.PHONY: handoff-readback-fail

handoff-readback-fail: $(HANDOFF_DIR)/itp.lef $(HANDOFF_DIR)/itp_func_SS.lib
	mkdir -p $(CASES_DIR)
	sed 's/pin("lu_cancel")/pin("lu_cancel_renamed")/' $(HANDOFF_DIR)/itp_func_SS.lib > $(CASES_DIR)/renamed_pin.lib
	grep -q lu_cancel_renamed $(CASES_DIR)/renamed_pin.lib
	if $(call readback,$(HANDOFF_DIR)/itp.lef,$(CASES_DIR)/renamed_pin.lib,func,$(CASES_DIR)/renamed_pin.txt); then \
	  echo "read-back passed a view with a renamed pin"; exit 1; \
	fi
	grep "abstract pins have no pin" $(CASES_DIR)/renamed_pin.log
