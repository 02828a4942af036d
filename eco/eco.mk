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

# ------------------------------------------------------------------------------
# Views, sign-off and hand-off of the ECO layout
# ------------------------------------------------------------------------------

# The 1.0 rules build the GDS, picture, reports and views of the ECO layout
# in a second make, which takes the ECO database as it stands.
ECO_HANDOFF_DIR := build/handoff-1.1
ECO_SIGNOFF_RUN := build/signoff/itp-1.1
ECO_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(ECO_PNR_DIR) -o $(ECO_PNR_DIR)/final.odb

.PHONY: eco-layout eco-signoff eco-checks eco-handoff eco-ci

eco-layout: $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/scan_chains.tsv
	$(ECO_SUBMAKE) gds route-picture route-reports

# The ECO adds no register and leaves every scan pin on its net, so the
# chains are those of 1.0. The scan shift check runs them on the ECO netlist.
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))
$(ECO_PNR_DIR)/scan_chains.tsv: $(PNR_DIR)/scan_chains.tsv
	mkdir -p $(@D)
	cp $< $@
endif

eco-signoff: eco-layout $(ECO_SYNTH_NETLIST)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(ECO_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist \
	    --out build/signoff-eco-mbist-ir -j $(THREADS)
	$(ECO_SUBMAKE) critical-paths SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)
	$(MAKE) eco-checks

# The project's own layout checks on the ECO layout. Their failure cases run
# on 1.0, since the scripts are the same.
eco-checks: eco-layout
	$(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def --routed $(ECO_PNR_DIR)/final.def
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(ECO_PNR_DIR)/final.v CHECK_CHAINS=$(ECO_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(ECO_DIR)/checks SCAN_SHIFT_DIR=$(ECO_DIR)/checks/scan_shift
	$(MAKE) reset-x-check RESET_X_RTL="$(ECO_RTL_FILES)" RESET_X_DIR=$(ECO_DIR)/checks/reset_x

# Views of release 1.1 beside those of 1.0. The abstract must keep the pins
# and outline of 1.0.
eco-handoff: eco-layout
	$(ECO_SUBMAKE) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_DIR)/h \
	    SIM_DIR=$(ECO_DIR)/tb SIM_FILES="$(ECO_SIM_FILES)" CASES_DIR=$(ECO_DIR)/checks/tests
	$(MAKE) $(HANDOFF_DIR)/itp.lef
	$(PYTHON3) checks/abstract_compare.py --reference $(HANDOFF_DIR)/itp.lef --candidate $(ECO_HANDOFF_DIR)/itp.lef
	$(MAKE) abstract-compare-fail

# The 1.1 abstract with one lookup pin moved by one M5 track must fail
.PHONY: abstract-compare-fail

abstract-compare-fail:
	mkdir -p $(ECO_DIR)/checks/tests
	$(PYTHON3) tests/cases/shift_lef_pin.py $(ECO_HANDOFF_DIR)/itp.lef $(ECO_DIR)/checks/tests/shifted_pin.lef lu_cancel
	if $(PYTHON3) checks/abstract_compare.py --reference $(HANDOFF_DIR)/itp.lef \
	    --candidate $(ECO_DIR)/checks/tests/shifted_pin.lef > $(ECO_DIR)/checks/tests/shifted_pin.txt; then \
	  echo "abstract check passed a moved pin"; exit 1; \
	fi
	grep -x "FAIL abstract: pins with other shapes or attributes: lu_cancel" $(ECO_DIR)/checks/tests/shifted_pin.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

eco-ci: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-ci -j $(THREADS)
	$(MAKE) eco-bench-on-1.0
