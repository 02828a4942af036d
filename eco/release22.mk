# ==============================================================================
# release22.mk
# Sources and bench of release 2.2, the macro clock gates
# ==============================================================================

# Release 2.2 is built from a copy of the 1.0 sources with the 1.1 and 2.1
# patches and then the 2.2 patch applied, so that rtl/, model/, tb/ and the
# earlier patches keep building their releases unchanged. The 2.2 patch
# changes the RTL only: the 2.1 model and testbench run on it unchanged.
R22_DIR     := build/r22
R22_SRC     := $(R22_DIR)/src
R22_DESIGN  := design22.json
R22_PATCHES := $(R21_PATCHES) eco/rtl22.patch

R22_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R22_DESIGN)"))["files"]))' 2>/dev/null)
R22_SIM_FILES  = $(addprefix $(R22_SRC)/,$(SIM_MODELS) $(RTL_FILES) model/itp_model.sv tb/itp_tb.sv)

.PHONY: r22-sources r22-bench

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(R22_SRC)/applied: $(ECO_BASE) $(R22_PATCHES)
	rm -rf $(R22_SRC)
	mkdir -p $(R22_SRC)
	cp -r rtl model tb $(R22_SRC)/
	for patch in $(R22_PATCHES); do \
	    patch -d $(R22_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

$(R22_RTL_FILES): $(R22_SRC)/applied ;

r22-sources: $(R22_SRC)/applied

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Every run of the 2.1 testbench on the 2.2 RTL at 1.000 ns
r22-bench: $(R22_SRC)/applied
	$(MAKE) sim-verilator SIM_DIR=$(R22_DIR)/tb SIM_FILES="$(R22_SIM_FILES)" SIM_PERIOD=$(R20_PERIOD)
