# ============================================================================
# release22.mk
# Macro clock gate bench and mutants of release 2.2
# ============================================================================

PYTHON3 ?= python3

R22_GATING_DIR     := $(R22_DIR)/gating
R22_GATING_CASES   := $(R22_GATING_DIR)/cases
R22_GATING_NETLIST ?= $(R22_DIR)/synth/itp.v
R22_GATING_TESTS   := workload mbist
R22_GATING_RUNS    := $(R22_GATING_TESTS) shift
R22_GATING_PERIOD  := $(R20_PERIOD)
R22_GATING_TIMEOUT := 300

# Shift is timed only at the 10 ns clock of constraints/itp_shift.sdc
R22_GATING_SHIFT_PERIOD := 10.000

# Sources of the RTL run. The failure cases and the mutants name a copy.
R22_GATING_SRC     ?= $(R22_SRC)
R22_GATING_RTL_DIR ?= $(R22_GATING_DIR)/rtl
R22_GATING_RTL      = $(patsubst $(R22_SRC)/%,$(R22_GATING_SRC)/%,$(R22_RTL_FILES))
R22_GATING_MODELS   = $(addprefix $(R22_GATING_SRC)/,$(SIM_MODELS))
R22_GATING_BENCH    = $(addprefix $(R22_GATING_SRC)/,model/itp_model.sv tb/itp_tb.sv)

# A netlist runs in a folder named after its own folder and file, so that
# the synthesized and routed netlists keep their runs apart
R22_GATING_NETLIST_DIR ?= $(R22_GATING_DIR)/netlist-$(notdir $(patsubst %/,%,$(dir $(R22_GATING_NETLIST))))-$(basename $(notdir $(R22_GATING_NETLIST)))

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: r22-gating r22-gating-rtl r22-gating-netlist r22-gating-fail \
        r22-gating-fail-rtl-open r22-gating-fail-rtl-stopped r22-gating-fail-rtl-scan_low \
        r22-gating-fail-netlist-open r22-gating-fail-netlist-stopped r22-gating-fail-netlist-scan_low \
        r22-gating-fail-cut-log r22-mutants

$(addprefix $(R22_SRC)/,$(SIM_MODELS) model/itp_model.sv tb/itp_tb.sv): $(R22_SRC)/applied ;

# ----------------------------------------------------------------------------
# Gate pulses against macro accesses
# ----------------------------------------------------------------------------

# Judges every run in folder $(1), named $(2) in the report, and prints each
# verdict before failing on any of them. The shift run comes from the bench
# of checks/gating_shift_tb.sv, the others from the locked testbench.
r22_gating_judge = status=0; \
	for run in $(R22_GATING_RUNS); do \
	    $(PYTHON3) checks/gating.py judge --log $(1)/$$run.log --run "$(2) $$run" \
	        $$(test $$run = shift && echo --shift) > $(1)/$$run.txt || status=1; \
	    cat $(1)/$$run.txt; \
	done; \
	exit $$status

r22-gating: r22-gating-rtl r22-gating-netlist

r22-gating-rtl: $(addprefix $(R22_GATING_RTL_DIR)/,$(addsuffix .log,$(R22_GATING_RUNS)))
	$(call r22_gating_judge,$(R22_GATING_RTL_DIR),rtl)

# The cell views are written afresh on every call, so both runs go again on
# what the netlist holds now. Nothing here builds the netlist.
r22-gating-netlist: $(R22_SRC)/applied
	mkdir -p $(R22_GATING_NETLIST_DIR)
	$(PYTHON3) checks/gating.py views --netlist $(R22_GATING_NETLIST) \
	  --out $(R22_GATING_NETLIST_DIR)/cell_views.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(addprefix $(R22_GATING_NETLIST_DIR)/,$(addsuffix .log,$(R22_GATING_RUNS))) \
	  R22_GATING_NETLIST=$(R22_GATING_NETLIST) R22_GATING_NETLIST_DIR=$(R22_GATING_NETLIST_DIR)
	$(call r22_gating_judge,$(R22_GATING_NETLIST_DIR),netlist $(R22_GATING_NETLIST))

# ----------------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------------

# An open gate on one LHT macro, a stopped one on one chooser macro and one
# on another chooser macro whose scan enable is tied low, each planted in a
# copy of the sources and of the netlist. The bench must fail, each run with
# a verdict must fail the planted macro alone with it, and each run without
# one must pass every macro. Only the shift run can see the scan enable.
R22_GATING_MACRO_open                := u_lht.u_bank2
R22_GATING_MACRO_stopped             := u_chooser.u_bank1
R22_GATING_MACRO_scan_low            := u_chooser.u_bank3

R22_GATING_VERDICT_open              := more pulses than accessed cycles
R22_GATING_VERDICT_open_shift        :=
R22_GATING_VERDICT_stopped           := accessed cycles without a pulse
R22_GATING_VERDICT_stopped_shift     := shift cycles without a pulse
R22_GATING_VERDICT_scan_low          :=
R22_GATING_VERDICT_scan_low_shift    := shift cycles without a pulse

r22-gating-fail: r22-gating-fail-rtl-open r22-gating-fail-rtl-stopped r22-gating-fail-rtl-scan_low \
                 r22-gating-fail-netlist-open r22-gating-fail-netlist-stopped \
                 r22-gating-fail-netlist-scan_low r22-gating-fail-cut-log

# The bench of a copy of the sources or of a netlist in folder $(1)
r22_gating_rtl_goal     = r22-gating-rtl R22_GATING_SRC=$(1) R22_GATING_RTL_DIR=$(1)/gating
r22_gating_netlist_goal = r22-gating-netlist R22_GATING_NETLIST=$(1)/itp.v R22_GATING_NETLIST_DIR=$(1)

# Verdict of fault $(1) in run $(2), empty where the run must pass
r22_gating_verdict = $(if $(filter shift,$(2)),$(R22_GATING_VERDICT_$(1)_shift),$(R22_GATING_VERDICT_$(1)))

# Run $(2) in folder $(1) must fail the macro of fault $(3) alone, with the
# verdict of the fault among its faults
r22_gating_expect_fail = \
	test -f $(1)/$(2).txt || { tail -n 20 $(1)/make.log; exit 1; }; \
	grep -E "^FAIL $(R22_GATING_MACRO_$(3)) .*: [0-9]+ $(call r22_gating_verdict,$(3),$(2))(, |$$)" $(1)/$(2).txt; \
	test "$$(grep -c '^FAIL u_' $(1)/$(2).txt)" = 1 || { cat $(1)/$(2).txt; exit 1; }; \
	grep "^FAIL testbench" $(1)/$(2).txt || true;

# Run $(2) in folder $(1) must pass every macro
r22_gating_expect_pass = \
	test -f $(1)/$(2).txt || { tail -n 20 $(1)/make.log; exit 1; }; \
	! grep "^FAIL u_" $(1)/$(2).txt || exit 1; \
	echo "$(2): every macro passes";

r22_gating_expect = $(call r22_gating_expect_$(if $(call r22_gating_verdict,$(3),$(2)),fail,pass),$(1),$(2),$(3))

# $(1) is the folder of the runs, $(2) the make goal and variables of the
# bench and $(3) the fault
r22_gating_must_fail = \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(2) > $(1)/make.log 2>&1; then \
	    echo "gating bench passed the $(3) gate on $(R22_GATING_MACRO_$(3))"; exit 1; \
	fi; \
	$(foreach run,$(R22_GATING_RUNS),$(call r22_gating_expect,$(1),$(run),$(3)))

r22-gating-fail-rtl-open r22-gating-fail-rtl-stopped r22-gating-fail-rtl-scan_low: r22-gating-fail-rtl-%: $(R22_SRC)/applied
	rm -rf $(R22_GATING_CASES)/rtl-$*
	mkdir -p $(R22_GATING_CASES)/rtl-$*
	cp -r $(R22_SRC)/rtl $(R22_SRC)/model $(R22_SRC)/tb $(R22_GATING_CASES)/rtl-$*/
	$(PYTHON3) checks/gating.py plant --sources $(R22_GATING_CASES)/rtl-$* \
	  --macro $(R22_GATING_MACRO_$*) --fault $*
	mkdir -p $(R22_GATING_CASES)/rtl-$*/gating
	$(call r22_gating_must_fail,$(R22_GATING_CASES)/rtl-$*/gating,$(call r22_gating_rtl_goal,$(R22_GATING_CASES)/rtl-$*),$*)

r22-gating-fail-netlist-open r22-gating-fail-netlist-stopped r22-gating-fail-netlist-scan_low: r22-gating-fail-netlist-%:
	mkdir -p $(R22_GATING_CASES)/netlist-$*
	$(PYTHON3) checks/gating.py plant --netlist $(R22_GATING_NETLIST) --out $(R22_GATING_CASES)/netlist-$*/itp.v \
	  --macro $(R22_GATING_MACRO_$*) --fault $*
	$(call r22_gating_must_fail,$(R22_GATING_CASES)/netlist-$*,$(call r22_gating_netlist_goal,$(R22_GATING_CASES)/netlist-$*),$*)
	rm -f $(R22_GATING_CASES)/netlist-$*/itp.v

# A log cut before the probe lines, as a run ended by its time limit leaves
# it, must be judged unfinished
r22-gating-fail-cut-log: $(R22_GATING_RTL_DIR)/workload.log
	mkdir -p $(R22_GATING_CASES)
	sed '/^GATING/,$$d' $< > $(R22_GATING_CASES)/cut.log
	if $(PYTHON3) checks/gating.py judge --log $(R22_GATING_CASES)/cut.log --run cut \
	    > $(R22_GATING_CASES)/cut.txt; then \
	  echo "gating judge passed a log without probe lines"; exit 1; \
	fi
	grep "^FAIL gating cut: the run did not finish (no exit code, 0 of 16 macros reported" $(R22_GATING_CASES)/cut.txt

# ----------------------------------------------------------------------------
# Mutants of the 2.2 logic
# ----------------------------------------------------------------------------

# Each mutant of tests/mutants/macro_gates.tsv is made by its sed expression
# in a copy of the 2.2 sources, which must then differ from them. Both the
# twelve testbench runs and the gating bench with its shift run go on it,
# and the verdict records which of them failed. A failure without a verdict
# of either bench (a build error, a crash) stops the rule.
R22_MUTANTS      := tests/mutants/macro_gates.tsv
R22_MUTANT_DIR   := $(R22_DIR)/mutants
R22_MUTANT_NAMES  = $(shell awk -F '\t' '!/^\#/ && NF >= 3 { print $$1 }' $(R22_MUTANTS))

$(R22_MUTANT_DIR)/%/verdict: $(R22_SRC)/applied $(R22_MUTANTS) checks/gating_probe.sv checks/gating_shift_tb.sv \
                              checks/gating.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(R22_SRC)/rtl $(R22_SRC)/model $(R22_SRC)/tb $(@D)/
	line=$$(awk -F '\t' -v name=$* '$$1 == name' $(R22_MUTANTS)); \
	file=$$(echo "$$line" | cut -f 2); expression=$$(echo "$$line" | cut -f 3); \
	test -n "$$file"; \
	sed -i -e "$$expression" $(@D)/$$file; \
	! cmp -s $(@D)/$$file $(R22_SRC)/$$file || { echo "mutant $*: $$file unchanged" >&2; exit 1; }
	bench=survived; \
	if ! $(MAKE) sim-verilator SIM_DIR=$(@D)/tb SIM_FILES="$(subst $(R22_SRC)/,$(@D)/,$(R22_SIM_FILES))" \
	    SIM_PERIOD=$(R20_PERIOD) > $(@D)/bench.log 2>&1; then \
	  grep -h -m 1 'BENCH FAIL' $(@D)/tb/verilator/*.log \
	    || { echo "mutant $*: the testbench failed without a verdict" >&2; tail -n 20 $(@D)/bench.log >&2; exit 1; }; \
	  bench=killed; \
	fi; \
	gating=survived; \
	if ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(call r22_gating_rtl_goal,$(@D)) \
	    > $(@D)/gating.log 2>&1; then \
	  grep -h -m 1 '^FAIL u_' $(@D)/gating/*.txt \
	    || grep -h '^FAIL testbench' $(@D)/gating/*.txt \
	    || { echo "mutant $*: the gating bench failed without a verdict" >&2; tail -n 20 $(@D)/gating.log >&2; exit 1; }; \
	  if grep -q '^FAIL u_' $(@D)/gating/*.txt; then gating=killed; fi; \
	fi; \
	printf '%s\t%s\t%s\n' $* $$bench $$gating > $@

# A mutant that neither bench kills must carry its reason in the fourth
# column, and one that carries a reason must survive.
r22-mutants: $(addprefix $(R22_MUTANT_DIR)/,$(addsuffix /verdict,$(R22_MUTANT_NAMES)))
	status=0; \
	printf 'mutant\ttestbench\tgating bench\n' > $(R22_MUTANT_DIR)/summary.tsv; \
	for name in $(R22_MUTANT_NAMES); do \
	    cut -f 1-3 $(R22_MUTANT_DIR)/$$name/verdict >> $(R22_MUTANT_DIR)/summary.tsv; \
	    reason=$$(awk -F '\t' -v name=$$name '$$1 == name { print $$4 }' $(R22_MUTANTS)); \
	    if grep -q killed $(R22_MUTANT_DIR)/$$name/verdict; then \
	        test -z "$$reason" || { echo "mutant $$name: killed, but listed as a survivor"; status=1; }; \
	    elif test -z "$$reason"; then \
	        echo "mutant $$name: survived both benches and is not listed"; status=1; \
	    else \
	        echo "mutant $$name: survives as listed ($$reason)"; \
	    fi; \
	done; \
	awk -F '\t' '{ printf "%-24s %-10s %s\n", $$1, $$2, $$3 }' $(R22_MUTANT_DIR)/summary.tsv; \
	killed=$$(grep -c killed $(R22_MUTANT_DIR)/summary.tsv || true); \
	echo "r22-mutants: $$killed of $(words $(R22_MUTANT_NAMES)) killed"; \
	exit $$status
