# ==============================================================================
# sim.mk
# Testbench runs in Poppy and Verilator
# ==============================================================================

SIM_DIR     ?= build/tb
SIM_THREADS ?= 2
SIM_SEED    ?= 1
SIM_PERIOD  ?= 1.111
POPPY       ?= poppy
VERILATOR   ?= verilator

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The twelve runs of the sign-off bench. A run of the random test carries its
# bench seed after a dash.
SIM_TESTS := workload redirect cancel order checkpoints registers \
             reset_clk reset_cfg mbist mbist_fault random-3 random-7

run_args = +test=$(word 1,$(subst -, ,$(1)))$(if $(word 2,$(subst -, ,$(1))), +seed=$(word 2,$(subst -, ,$(1))))

SIM_MODELS := tb/models/itp_sram_fault_pkg.sv \
              tb/models/fakeram_256x64.v \
              tb/models/fakeram7_256x32.v \
              tb/models/fakeram7_128x64.v

SIM_FILES := $(SIM_MODELS) $(RTL_FILES) model/itp_model.sv tb/itp_tb.sv

# Kit cells that the RTL instantiates (clock gates and the test clock mux)
SIM_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# A run passes when its last line is BENCH PASS and no line reads BENCH FAIL.
# Verilator's closing report lines start with a dash and are skipped.
sim_pass = test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1) || { tail -n 5 $(1); exit 1; }

.PHONY: sim sim-verilator sim-poppy \
        $(addprefix sim-verilator-,$(SIM_TESTS)) $(addprefix sim-poppy-,$(SIM_TESTS))

sim: sim-verilator sim-poppy

sim-verilator: $(addprefix sim-verilator-,$(SIM_TESTS))

sim-poppy: $(addprefix sim-poppy-,$(SIM_TESTS))

# ------------------------------------------------------------------------------
# Verilator, built as the sign-off bench check builds it
# ------------------------------------------------------------------------------

$(SIM_DIR)/verilator/Vitp_tb: $(SIM_FILES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(SIM_THREADS) \
	    --top-module itp_tb -Mdir $(@D) $(SIM_FILES) $(addprefix -v ,$(SIM_CELLS)) \
	    > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

$(addprefix sim-verilator-,$(SIM_TESTS)): sim-verilator-%: $(SIM_DIR)/verilator/Vitp_tb
	$< $(call run_args,$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/verilator/$*.log 2>&1 || true
	grep FIGURE $(SIM_DIR)/verilator/$*.log || true
	$(call sim_pass,$(SIM_DIR)/verilator/$*.log)

# ------------------------------------------------------------------------------
# Poppy, four-state, compiled with each run
# ------------------------------------------------------------------------------

$(SIM_DIR)/poppy/files.f: $(SIM_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) $(addprefix -v ,$(SIM_CELLS)) > $@

$(addprefix sim-poppy-,$(SIM_TESTS)): sim-poppy-%: $(SIM_DIR)/poppy/files.f
	$(POPPY) sim -f $< --top itp_tb --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    --cache $(SIM_DIR)/poppy/cache \
	    $(call run_args,$*) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/poppy/$*.log 2>&1 || true
	grep FIGURE $(SIM_DIR)/poppy/$*.log || true
	$(call sim_pass,$(SIM_DIR)/poppy/$*.log)
