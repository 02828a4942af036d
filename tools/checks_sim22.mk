# ==============================================================================
# checks_sim22.mk
# Poppy runs of the 2.2 macro clock gate bench
# ==============================================================================

# The folders and file lists come from checks/release22.mk and the run
# command from tools/checks_sim.mk, both read first
ifeq ($(R22_GATING_DIR),)
$(error include checks/release22.mk before tools/checks_sim22.mk)
endif

GATING_THREADS ?= 2

# ------------------------------------------------------------------------------
# Testbenches with the gate probe
# ------------------------------------------------------------------------------

# The 2.2 testbench runs unchanged, with the probe bound into every macro
# model. Specify paths and timing checks are off, so the RTL and a netlist
# both run in zero delay. $(1) is the folder, $(2) the design files and $(3)
# the prerequisites beyond the bench, which for a netlist leave out the
# netlist itself so that make never rebuilds it.
define r22_gating_run
$(1)/files.f: $(3) $$(R22_GATING_MODELS) $$(R22_GATING_BENCH) checks/gating_probe.sv
	mkdir -p $$(@D)
	printf '%s\n' $$(R22_GATING_MODELS) $(2) $$(R22_GATING_BENCH) checks/gating_probe.sv \
	    $$(addprefix -v ,$$(CHECK_CELL_MODELS)) > $$@

$(addprefix $(1)/,$(addsuffix .log,$(R22_GATING_TESTS))): $(1)/%.log: $(1)/files.f
	$$(call poppy_run,-f $$< --top itp_tb -nospecify +test=$$* +period_ns=$$(R22_GATING_PERIOD) \
	    --threads $$(GATING_THREADS) --build-threads $$(GATING_THREADS) \
	    --cache $(1)/cache-$$*,$$(R22_GATING_TIMEOUT),$$@)

# The shift bench takes the locked testbench's place, and the probe reads
# the block pins under its top
$(1)/shift.f: $(3) $$(R22_GATING_MODELS) checks/gating_probe.sv checks/gating_shift_tb.sv
	mkdir -p $$(@D)
	printf '%s\n' $$(R22_GATING_MODELS) $(2) checks/gating_probe.sv checks/gating_shift_tb.sv \
	    $$(addprefix -v ,$$(CHECK_CELL_MODELS)) > $$@

$(1)/shift.log: $(1)/shift.f
	$$(call poppy_run,-f $$< --top gating_shift_tb -nospecify +define+GATING_BLOCK=gating_shift_tb.dut \
	    +period_ns=$$(R22_GATING_SHIFT_PERIOD) --threads $$(GATING_THREADS) --build-threads $$(GATING_THREADS) \
	    --cache $(1)/cache-shift,$$(R22_GATING_TIMEOUT),$$@)
endef

$(eval $(call r22_gating_run,$(R22_GATING_RTL_DIR),$(R22_GATING_RTL),$(R22_GATING_RTL)))
$(eval $(call r22_gating_run,$(R22_GATING_NETLIST_DIR),$(R22_GATING_NETLIST_DIR)/cell_views.v $(R22_GATING_NETLIST),$(R22_GATING_NETLIST_DIR)/cell_views.v))
