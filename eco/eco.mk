# ==============================================================================
# eco.mk
# Sources and checks of the release 1.1 change
# ==============================================================================

# Release 1.1 is built from a copy of the 1.0 sources with the patches of
# eco/ applied, so that rtl/, model/ and tb/ keep building release 1.0.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := eco/design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_CONFIG  := signoff/itp_eco.toml

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/itp.v
ECO_PATCH_DIR     := $(ECO_DIR)/patch
ECO_PNR_DIR       := $(ECO_DIR)/pnr

ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_BASE      := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*)

.PHONY: eco-sources eco-bench eco-bench-on-1.0

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ECO_SRC)/applied: $(ECO_BASE) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

eco-sources: $(ECO_SRC)/applied

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

ECO_SIM_FILES = $(addprefix $(ECO_SRC)/,$(SIM_MODELS) $(RTL_FILES) model/itp_model.sv tb/itp_tb.sv)

# Every run of the patched testbench on the patched RTL
eco-bench: $(ECO_SRC)/applied
	$(MAKE) sim-verilator SIM_DIR=$(ECO_DIR)/tb \
	    SIM_FILES="$(ECO_SIM_FILES)"

# The patched testbench on the release 1.0 RTL must fail its checkpoints run
# with a bench failure, not a crash or a build error.
eco-bench-on-1.0: $(ECO_SRC)/applied
	mkdir -p $(ECO_DIR)/tb-1.0
	if $(MAKE) sim-verilator-checkpoints SIM_DIR=$(ECO_DIR)/tb-1.0 \
	    SIM_FILES="$(addprefix $(ECO_SRC)/,$(SIM_MODELS)) $(RTL_FILES) $(ECO_SRC)/model/itp_model.sv $(ECO_SRC)/tb/itp_tb.sv" \
	    > $(ECO_DIR)/tb-1.0/make.log 2>&1; then \
	    echo "eco-bench-on-1.0: the checkpoints run passed on the 1.0 RTL" >&2; exit 1; \
	fi
	grep -m 3 'BENCH FAIL\|Error' $(ECO_DIR)/tb-1.0/verilator/checkpoints.log
	grep -q 'BENCH FAIL' $(ECO_DIR)/tb-1.0/verilator/checkpoints.log

# ------------------------------------------------------------------------------
# Logic patch
# ------------------------------------------------------------------------------

# The change acts through the path history, the hit decision of the response
# register and the CKPT_FULL counter. Those end points are proved equal or
# rebuilt; every other end point is compared by simulation, and the sign-off
# equivalence check proves the whole netlist.
ECO_SUSPECTS := 'reg:u_history.*' 'reg:u_lookup.lu_rsp*' 'reg:u_lookup.rsp_*' \
                'reg:u_regs.counter_q*' 'gate:u_regs.counter_q*' 'gate:u_history.*' 'gate:u_lookup.*'

$(ECO_PATCH_DIR)/edits.tcl: $(PNR_DIR)/final.def $(ECO_SYNTH_NETLIST) flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py \
	    --old-def $(PNR_DIR)/final.def \
	    --new-verilog $(ECO_SYNTH_NETLIST) \
	    --liberty $(call slow_libs,RVT LVT SLVT) \
	    --macros $(MACROS) \
	    --hold scan_en=0 \
	    --inserted 'scan_out*' \
	    --words 16384 \
	    --suspects $(ECO_SUSPECTS) \
	    --tcl $@.new \
	    --report $(ECO_PATCH_DIR)/patch.txt \
	    --summary $(ECO_PATCH_DIR)/summary.json
	mv $@.new $@

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $< --out $@

eco-gds: $(ECO_PNR_DIR)/final.gds
