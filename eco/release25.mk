# ==============================================================================
# release25.mk
# Sources and bench of release 2.5, the clk reset one edge after the ports
# ==============================================================================

# Release 2.5 is the 2.4 sources with the 2.5 RTL patch applied on top. The
# patch feeds every clk register the clk reset through one more register
# stage, so the logic behind the reset-closed outputs is reset one clk edge
# later than in 2.4. The 2.4 testbench runs unchanged on it.
R25_DIR     := build/r25
R25_SRC     := $(R25_DIR)/src
R25_DESIGN  := design25.json
R25_PATCHES := $(R24_PATCHES) eco/rtl25.patch

R25_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R25_DESIGN)"))["files"]))' 2>/dev/null)
R25_SIM_FILES  = $(addprefix $(R25_SRC)/,$(SIM_MODELS)) $(R25_RTL_FILES) $(addprefix $(R25_SRC)/,model/itp_model.sv tb/itp_tb.sv)

.PHONY: r25-sources r25-bench

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(R25_SRC)/applied: $(ECO_BASE) $(R25_PATCHES)
	rm -rf $(R25_SRC)
	mkdir -p $(R25_SRC)
	cp -r rtl model tb $(R25_SRC)/
	for patch in $(R25_PATCHES); do \
	    patch -d $(R25_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

$(R25_RTL_FILES): $(R25_SRC)/applied ;

r25-sources: $(R25_SRC)/applied

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Every run of the 2.4 testbench on the 2.5 RTL at 1.000 ns
r25-bench: $(R25_SRC)/applied
	$(MAKE) sim-verilator SIM_DIR=$(R25_DIR)/tb SIM_FILES="$(R25_SIM_FILES)" SIM_PERIOD=$(R20_PERIOD)
