# ==============================================================================
# release24.mk
# Sources and bench of release 2.4, the reset-closed ports
# ==============================================================================

# Release 2.4 is the 2.2 sources with the 2.4 patches applied on top. The
# RTL patch closes the ports at the assertion of the clk reset, and the
# bench patch adds the cases that see it to the clk reset and BIST runs.
R24_DIR     := build/r24
R24_SRC     := $(R24_DIR)/src
R24_DESIGN  := design24.json
R24_PATCHES := $(R22_PATCHES) eco/rtl24.patch $(wildcard eco/bench24.patch)

R24_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R24_DESIGN)"))["files"]))' 2>/dev/null)
R24_SIM_FILES  = $(addprefix $(R24_SRC)/,$(SIM_MODELS)) $(R24_RTL_FILES) $(addprefix $(R24_SRC)/,model/itp_model.sv tb/itp_tb.sv)

.PHONY: r24-sources r24-bench r24-bench-on-2.2

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(R24_SRC)/applied: $(ECO_BASE) $(R24_PATCHES)
	rm -rf $(R24_SRC)
	mkdir -p $(R24_SRC)
	cp -r rtl model tb $(R24_SRC)/
	for patch in $(R24_PATCHES); do \
	    patch -d $(R24_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

$(R24_RTL_FILES): $(R24_SRC)/applied ;

r24-sources: $(R24_SRC)/applied

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Every run of the 2.4 testbench on the 2.4 RTL at 1.000 ns
r24-bench: $(R24_SRC)/applied
	$(MAKE) sim-verilator SIM_DIR=$(R24_DIR)/tb SIM_FILES="$(R24_SIM_FILES)" SIM_PERIOD=$(R20_PERIOD)

# The clk reset run of the 2.4 testbench on the 2.2 RTL must end in a bench
# failure of the new cases, not a pass, a crash or a build error.
R24_ON_22_FILES = $(addprefix $(R24_SRC)/,$(SIM_MODELS)) $(R22_RTL_FILES) \
                  $(R24_SRC)/model/itp_model.sv $(R24_SRC)/tb/itp_tb.sv

r24-bench-on-2.2: $(R24_SRC)/applied $(R22_SRC)/applied
	mkdir -p $(R24_DIR)/tb-2.2
	if $(MAKE) sim-verilator-reset_clk SIM_DIR=$(R24_DIR)/tb-2.2 SIM_FILES="$(R24_ON_22_FILES)" \
	    SIM_PERIOD=$(R20_PERIOD) > $(R24_DIR)/tb-2.2/make.log 2>&1; then \
	    echo "r24-bench-on-2.2: the reset_clk run passed on the 2.2 RTL" >&2; exit 1; \
	fi
	grep -m 1 'BENCH FAIL.*after rst_n fell' $(R24_DIR)/tb-2.2/verilator/reset_clk.log
