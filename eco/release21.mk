# ==============================================================================
# release21.mk
# Sources and bench of release 2.1, the global-only bit of CONTROL
# ==============================================================================

# Release 2.1 is built from a copy of the 1.0 sources with the 1.1 patches
# and then the 2.1 patches applied, so that rtl/, model/, tb/ and the 1.1
# patches keep building their releases unchanged.
R21_DIR     := build/r21
R21_SRC     := $(R21_DIR)/src
R21_DESIGN  := design21.json
R21_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) eco/rtl21.patch $(wildcard eco/bench21.patch)

R21_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["files"]))' 2>/dev/null)
R21_SIM_FILES  = $(addprefix $(R21_SRC)/,$(SIM_MODELS) $(RTL_FILES) model/itp_model.sv tb/itp_tb.sv)

.PHONY: r21-sources r21-bench r21-bench-on-2.0 r21-mutants

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(R21_SRC)/applied: $(ECO_BASE) $(R21_PATCHES)
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r rtl model tb $(R21_SRC)/
	for patch in $(R21_PATCHES); do \
	    patch -d $(R21_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

$(R21_RTL_FILES): $(R21_SRC)/applied ;

r21-sources: $(R21_SRC)/applied

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Every run of the 2.1 testbench on the 2.1 RTL
r21-bench: $(R21_SRC)/applied
	$(MAKE) sim-verilator SIM_DIR=$(R21_DIR)/tb SIM_FILES="$(R21_SIM_FILES)"

# The 2.1 testbench on the 2.0 RTL (the 1.1 function, with bit 3 of CONTROL
# ignored) must fail its registers run with a bench failure, not a crash or
# a build error.
r21-bench-on-2.0: $(R21_SRC)/applied $(ECO_SRC)/applied
	mkdir -p $(R21_DIR)/tb-2.0
	if $(MAKE) sim-verilator-registers SIM_DIR=$(R21_DIR)/tb-2.0 \
	    SIM_FILES="$(addprefix $(R21_SRC)/,$(SIM_MODELS)) $(ECO_RTL_FILES) $(R21_SRC)/model/itp_model.sv $(R21_SRC)/tb/itp_tb.sv" \
	    > $(R21_DIR)/tb-2.0/make.log 2>&1; then \
	    echo "r21-bench-on-2.0: the registers run passed on the 2.0 RTL" >&2; exit 1; \
	fi
	grep -m 3 'BENCH FAIL\|Error' $(R21_DIR)/tb-2.0/verilator/registers.log
	grep -q 'BENCH FAIL' $(R21_DIR)/tb-2.0/verilator/registers.log

# ------------------------------------------------------------------------------
# Mutants of the 2.1 logic
# ------------------------------------------------------------------------------

# Each mutant of tests/mutants/global_only.tsv is made by its sed expression
# in a copy of the 2.1 sources, which must then differ from them, and the
# twelve runs of the bench must fail on it with a bench failure.
R21_MUTANTS     := tests/mutants/global_only.tsv
R21_MUTANT_NAMES = $(shell awk -F '\t' '!/^\#/ && NF == 3 { print $$1 }' $(R21_MUTANTS))

r21-mutants: $(addprefix $(R21_DIR)/mutants/,$(addsuffix /caught,$(R21_MUTANT_NAMES)))
	@echo "r21-mutants: $(words $(R21_MUTANT_NAMES)) of $(words $(R21_MUTANT_NAMES)) caught"

$(R21_DIR)/mutants/%/caught: $(R21_SRC)/applied $(R21_MUTANTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(R21_SRC)/rtl $(R21_SRC)/model $(R21_SRC)/tb $(@D)/
	line=$$(awk -F '\t' -v name=$* '$$1 == name' $(R21_MUTANTS)); \
	file=$$(echo "$$line" | cut -f 2); expression=$$(echo "$$line" | cut -f 3); \
	test -n "$$file"; \
	sed -i -e "$$expression" $(@D)/$$file; \
	! cmp -s $(@D)/$$file $(R21_SRC)/$$file || { echo "mutant $*: $$file unchanged" >&2; exit 1; }
	if $(MAKE) sim-verilator SIM_DIR=$(@D)/tb SIM_FILES="$(subst $(R21_SRC)/,$(@D)/,$(R21_SIM_FILES))" \
	    > $(@D)/make.log 2>&1; then \
	    echo "mutant $*: every run passed" >&2; exit 1; fi
	grep -h -m 1 'BENCH FAIL' $(@D)/tb/verilator/*.log
	touch $@
