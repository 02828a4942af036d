# ==============================================================================
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# ==============================================================================

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS  := fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# Slow corner Liberty of the given Vts, macros last
slow_libs = $(foreach vt,$(1),\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/itp.v
SYNTH_SDC     := constraints/itp_func.sdc

# The settings file changes only when a setting does, so that a new
# UPDATE_QUEUE_DEPTH synthesizes again and an unchanged one does not.
# Each make writes its own scratch copy, since the two chains of make
# signoff both read the file.
$(SYNTH_DIR)/settings.txt: FORCE
	mkdir -p $(@D)
	scratch=$@.$$$$; echo "UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH)" > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

$(SYNTH_NETLIST): design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/settings.txt
	$(SYNTH) tools/synth.tcl \
	    DESIGN_JSON=design.json \
	    SDC=$(SYNTH_SDC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT_DIR=$(SYNTH_DIR) \
	    UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) \
	    THREADS=$(THREADS) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/itp.cells.rpt

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The laypnr stage rules stand in tools/pnr.mk

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The testbench rules for poppy and Verilator stand in tools/sim.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real folder behind build/ with its inputs in in/.
EQ_DIR     := build/equivalence
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_LIBS    := $(call slow_libs,RVT LVT SLVT)

# The candidate loses scan_out from its port list, and the port becomes a wire
STRIP_SCAN_OUT := s{^(module\s+itp\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}sme; \
                  s{^(\s*)output\s+(\[15:0\]\s+)?scan_out\s*;}{$$1wire $$2scan_out;}m

equivalence: $(EQ_DIR)/equivalent

$(EQ_DIR)/equivalent: $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top itp $(addprefix --lib ,$(EQ_LIBS)) \
	    -G UPDATE_QUEUE_DEPTH=$(UPDATE_QUEUE_DEPTH) --ignore-assertions \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	perl -0pe '$(STRIP_SCAN_OUT)' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	then golden_x=dont_care; else golden_x=free; fi; \
	liberty=$$(printf "'%s', " $(EQ_LIBS)); \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml 2>&1 | tee run.log
	touch $@
