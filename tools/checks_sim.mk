# ==============================================================================
# checks_sim.mk
# Poppy runs behind the scan shift and reset checks
# ==============================================================================

# The folders and the netlist come from checks/checks.mk, read first
ifeq ($(SCAN_SHIFT_DIR)$(RESET_X_DIR),)
$(error include checks/checks.mk before tools/checks_sim.mk)
endif

POPPY         ?= poppy
CHECK_THREADS ?= 3

CHECK_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

CHECK_SRAM_MODELS := tb/models/itp_sram_fault_pkg.sv \
                     tb/models/fakeram_256x64.v \
                     tb/models/fakeram7_256x32.v \
                     tb/models/fakeram7_128x64.v

# A run leaves its log and its exit code. The check script judges both, so a
# crash or a time-out is a failure there and never stops make here.
poppy_run = { timeout $(2) $(POPPY) sim $(1) > $(3) 2>&1; echo "EXIT $$?" >> $(3); }

# ------------------------------------------------------------------------------
# Scan shift on the gate netlist
# ------------------------------------------------------------------------------

$(SCAN_SHIFT_DIR)/files.f: $(SCAN_SHIFT_DIR)/chains.txt
	printf '%s\n' $(CHECK_SRAM_MODELS) $(SCAN_SHIFT_DIR)/cell_views.v $(CHECK_NETLIST) \
	    checks/scan_shift_tb.sv $(addprefix -v ,$(CHECK_CELL_MODELS)) > $@

$(SCAN_SHIFT_DIR)/sim.log: $(SCAN_SHIFT_DIR)/files.f checks/scan_shift_tb.sv
	$(call poppy_run,-f $< +incdir+$(SCAN_SHIFT_DIR) --top scan_shift_tb -nospecify \
	    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    --cache $(SCAN_SHIFT_DIR)/cache,1800,$@)

# ------------------------------------------------------------------------------
# Reset state of the RTL, four-state
# ------------------------------------------------------------------------------

$(RESET_X_DIR)/files.f: $(RESET_X_RTL) $(CHECK_SRAM_MODELS) checks/reset_x_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(CHECK_SRAM_MODELS) $(RESET_X_RTL) checks/reset_x_tb.sv \
	    $(addprefix -v ,$(CHECK_CELL_MODELS)) > $@

$(RESET_X_DIR)/sim.log: $(RESET_X_DIR)/files.f
	$(call poppy_run,-f $< --top reset_x_tb \
	    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    --cache $(RESET_X_DIR)/cache,600,$@)
