# ==============================================================================
# checks_sim21.mk
# Poppy runs of the reset check on the 2.1 netlist
# ==============================================================================

# The folders come from checks/release21.mk and the run command from
# tools/checks_sim.mk, both read first
ifeq ($(R21_RESET_X_DIR),)
$(error include checks/release21.mk before tools/checks_sim21.mk)
endif

# ------------------------------------------------------------------------------
# Reset state of the gate netlist, four-state
# ------------------------------------------------------------------------------

# The cell views of the scan shift check, the kit's cell models without
# timing, and CONTROL read in place of STATUS
define r21_reset_x_run
$(1)/files.f: $(R21_RESET_X_DIR)/cell_views.v $(2) $$(CHECK_SRAM_MODELS) checks/reset_x_tb.sv
	mkdir -p $$(@D)
	printf '%s\n' $$(CHECK_SRAM_MODELS) $(R21_RESET_X_DIR)/cell_views.v $(2) checks/reset_x_tb.sv \
	    $$(addprefix -v ,$$(CHECK_CELL_MODELS)) > $$@

$(1)/sim.log: $(1)/files.f
	$$(call poppy_run,-f $$< --top reset_x_tb -nospecify +read_control \
	    --threads $$(CHECK_THREADS) --build-threads $$(CHECK_THREADS) \
	    --cache $(1)/cache,1800,$$@)
endef

$(eval $(call r21_reset_x_run,$(R21_RESET_X_DIR),$(R21_PNR_DIR)/final.v))
$(eval $(call r21_reset_x_run,$(R21_RESET_X_CASE_DIR),$(R21_RESET_X_CASE_DIR)/final.v))
