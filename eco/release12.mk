# ==============================================================================
# release12.mk
# Sign-off, checks, views and CI of release 1.2, the 1.0 GHz grade of 1.1
# ==============================================================================

# Release 1.2 is a timing ECO on the routed 1.1 database (tools/release12.mk
# builds it). Its function is that of 1.1: the same patched sources, bench
# and resynthesized netlist. Only the clk period of func and mbist changes.
R12_CONFIG      := signoff/itp_12.toml
R12_SIGNOFF_RUN := build/signoff/itp-1.2
R12_HANDOFF_DIR := build/handoff-1.2
R12_PERIOD      := 1.000
R12_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(R12_PNR_DIR) -o $(R12_PNR_DIR)/final.odb \
                   PNR_SDC_FUNC=$(R12_SDC_FUNC) PNR_SDC_MBIST=$(R12_SDC_MBIST) PNR_SDC_SHIFT=$(R12_SDC_SHIFT) \
                   PNR_SDC_SOURCED="$(R12_SDCS)"

# The lists of failing endpoints at 1.000 ns before and after the ECO
R12_LISTS := func_SS_setup mbist_SS_setup func_FF_hold mbist_FF_hold func_SS_hold mbist_SS_hold

.PHONY: r12-layout r12-start r12-reports r12-signoff r12-checks r12-handoff r12-ci update-trial

r12-layout: $(R12_PNR_DIR)/final.odb $(R12_PNR_DIR)/scan_chains.tsv
	$(R12_SUBMAKE) gds route-picture route-reports

# Failing endpoints of the routed 1.1 database at 1.000 ns, by class
r12-start: $(foreach list,$(R12_LISTS),$(R12_DIR)/start/$(list).tsv) flow/endpoint_classes.py
	$(PYTHON3) flow/endpoint_classes.py $(foreach list,$(R12_LISTS),"$(subst _, ,$(list))=$(R12_DIR)/start/$(list).tsv") \
	    --out $(R12_DIR)/start/classes.txt

# The same lists on the 1.2 layout, leakage and Vt counts of both layouts,
# and the global-route overflow of both
r12-reports: r12-start $(foreach list,$(R12_LISTS),$(R12_DIR)/end/$(list).tsv) \
    $(R12_DIR)/leakage/1.1.txt $(R12_DIR)/leakage/1.2.txt $(R12_DIR)/overflow/1.1.log $(R12_DIR)/overflow/1.2.log
	$(PYTHON3) flow/endpoint_classes.py $(foreach list,$(R12_LISTS),"$(subst _, ,$(list))=$(R12_DIR)/end/$(list).tsv") \
	    --out $(R12_DIR)/end/classes.txt
	grep -h "GRT-1276\|GRT-9010\|^Total " $(R12_DIR)/overflow/1.1.log $(R12_DIR)/overflow/1.2.log || true
	cat $(R12_DIR)/leakage/1.1.txt $(R12_DIR)/leakage/1.2.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The configuration, the BIST workload's IR run, the critical paths and the
# project's own checks on the 1.2 layout. The IR limit's macro powers are the
# specification's 900 MHz figures; the bound at 1.0 GHz scales the drop of
# each run by 1000/900 (flow/ir_bound.py), as an estimate, not a run.
r12-signoff: r12-layout r12-reports $(ECO_SYNTH_NETLIST) $(ECO_SRC)/applied
	$(SIGNOFF) run $(R12_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(R12_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist,period_ns=1.000 \
	    --out build/signoff-12-mbist-ir -j $(THREADS)
	$(PYTHON3) flow/ir_bound.py --scale 1000/900 \
	    func=$(R12_SIGNOFF_RUN)/report.json mbist=build/signoff-12-mbist-ir/report.json \
	    --out $(R12_DIR)/ir_bound.txt
	$(R12_SUBMAKE) critical-paths SIGNOFF_RUN=$(R12_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)
	$(MAKE) r12-checks

# The project's own layout checks on the 1.2 layout; their failure cases
# run on 1.0, since the scripts are the same. The SLVT share is checked
# before (1.1) and after (1.2) the swaps. The equivalence proof of the
# routed 1.1 and 1.2 netlists with the 1.1 RTL has its own failure case.
r12-checks: r12-layout
	$(MAKE) r12-equivalence
	$(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def --routed $(R12_PNR_DIR)/final.def
	$(MAKE) slvt-check CHECK_NETLIST=$(ECO_PNR_DIR)/final.v CHECK_CHAINS=$(ECO_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R12_DIR)/checks-1.1
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(R12_PNR_DIR)/final.v CHECK_CHAINS=$(R12_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R12_DIR)/checks SCAN_SHIFT_DIR=$(R12_DIR)/checks/scan_shift

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views of release 1.2 beside those of 1.0 and 1.1, with Liberty at the
# 1.000 ns constraints. The abstract must keep the pins and outline of 1.0.
r12-handoff: r12-layout
	$(R12_SUBMAKE) handoff HANDOFF_DIR=$(R12_HANDOFF_DIR) HANDOFF_WORK=$(R12_DIR)/h \
	    HANDOFF_SDC_PREFIX=constraints/itp12_ SIM_PERIOD=$(R12_PERIOD) \
	    SIM_DIR=$(R12_DIR)/tb SIM_FILES="$(ECO_SIM_FILES)" CASES_DIR=$(R12_DIR)/checks/tests
	$(MAKE) $(HANDOFF_DIR)/itp.lef
	$(PYTHON3) checks/abstract_compare.py --reference $(HANDOFF_DIR)/itp.lef --candidate $(R12_HANDOFF_DIR)/itp.lef

# ------------------------------------------------------------------------------
# Trial of the router's netlist update (runs record R10)
# ------------------------------------------------------------------------------

# Not part of any release: the update's result is measured by the frozen and
# equivalence checks of a configuration of its own.
update-trial: $(UPDATE_TRIAL_DIR)/final.def
	$(SIGNOFF) run signoff/itp_update_trial.toml --only frozen,equiv --out build/signoff-update-trial -j $(THREADS) || true
	test -f build/signoff-update-trial/report.json

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

r12-ci: $(ECO_SRC)/applied
	$(SIGNOFF) run $(R12_CONFIG) --only lock,design --out build/signoff-12-ci -j $(THREADS)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The routed 1.2 layout for the README, from the picture that r12-layout makes
.PHONY: r12-picture

r12-picture: $(R12_PNR_DIR)/reports/routed.png
	convert $< -resize 800x -colors 64 doc/images/itp_routed_1.2.png
