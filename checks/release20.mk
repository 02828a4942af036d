# ============================================================================
# release20.mk
# Project checks of the square 1.0 GHz derivative
# ============================================================================

R20_PNR_DIR     ?= build/r20/pnr
R20_CHECKS_DIR  ?= build/r20/checks
R20_CHECKS_WORK ?= build/r20/checks-work
R20_SIGNOFF_RUN ?= build/signoff/itp-2.0
R12_SIGNOFF_RUN ?= build/signoff/itp-1.2
PYTHON3         ?= python3
TIMER           ?= openroad

R20_SETTINGS   := --settings flow/settings.tcl --variant flow/settings_20.tcl
R20_CASES_DIR  := $(R20_CHECKS_WORK)/cases

# Each timing session of the clock figures loads one corner of a sign-off
# run, about two minutes on the 1.2 layout, and is stopped at this limit.
CLOCK_FIGURES_TIMEOUT ?= 1200
CLOCK_FIGURES_THREADS ?= 4
CLOCK_FIGURES_JOBS    ?= 3

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: r20-project-checks r20-project-checks-fail r20-routed-checks r20-routed-checks-fail \
        r20-floorplan-check r20-floorplan-check-fail r20-spare-check r20-spare-check-fail \
        r20-route-check r20-routed-spare-check r20-routed-spare-check-fail \
        r20-clock-figures r20-clock-figures-fail

r20-project-checks: r20-floorplan-check r20-spare-check

r20-project-checks-fail: r20-floorplan-check-fail r20-spare-check-fail

r20-routed-checks: r20-route-check r20-routed-spare-check r20-clock-figures

# The clock figures' failure case reads the 1.2 sign-off run. Where that run
# goes on beside the 2.0 one, the case is left to follow both.
R20_CLOCK_CASE ?= r20-clock-figures-fail

r20-routed-checks-fail: $(R20_CLOCK_CASE) r20-routed-spare-check-fail

# ----------------------------------------------------------------------------
# Floorplan and scan structure
# ----------------------------------------------------------------------------

r20-floorplan-check: $(R20_PNR_DIR)/9_detail_place.def
	$(PYTHON3) checks/floorplan_check.py $(R20_SETTINGS) --floorplan $(R20_PNR_DIR)/1_floorplan.def \
	  --placed $(R20_PNR_DIR)/9_detail_place.def

# A copy of the placed layout with one lookup pin moved to the south edge
r20-floorplan-check-fail: $(R20_PNR_DIR)/9_detail_place.def
	mkdir -p $(R20_CASES_DIR)
	$(PYTHON3) tests/cases/move_pin.py $< $(R20_CASES_DIR)/moved_pin.def lu_req_valid
	if $(PYTHON3) checks/floorplan_check.py $(R20_SETTINGS) --floorplan $(R20_PNR_DIR)/1_floorplan.def \
	    --placed $(R20_CASES_DIR)/moved_pin.def > $(R20_CASES_DIR)/moved_pin.txt; then \
	  echo "floorplan check passed a moved pin on the 2.0 layout"; exit 1; \
	fi
	grep "FAIL pin sides.*lu_req_valid" $(R20_CASES_DIR)/moved_pin.txt
	rm -f $(R20_CASES_DIR)/moved_pin.def

r20-route-check: $(R20_PNR_DIR)/final.def
	$(PYTHON3) checks/floorplan_check.py $(R20_SETTINGS) --floorplan $(R20_PNR_DIR)/1_floorplan.def \
	  --routed $(R20_PNR_DIR)/final.def

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

r20-spare-check: $(R20_PNR_DIR)/9_detail_place.def
	$(PYTHON3) checks/spare_cells.py $(R20_SETTINGS) --def $< --reference $(R20_PNR_DIR)/6_spares.def

r20-routed-spare-check: $(R20_PNR_DIR)/final.def
	mkdir -p $(R20_CHECKS_DIR)
	$(PYTHON3) checks/spare_cells.py $(R20_SETTINGS) --def $< --reference $(R20_PNR_DIR)/6_spares.def \
	  --list $(R20_CHECKS_DIR)/spare_cells.txt

# The first cell of group 3 after its tie is taken out with its net
# connections, and the first of group 7 is moved one site east. The check
# must fail and name both cells.
define spare_case
	mkdir -p $(R20_CASES_DIR)
	awk -v removed_group=spare_3_ -v moved_group=spare_7_ -v site=0.054 -v expected=$(R20_CASES_DIR)/$(2).expected ' \
	  /^UNITS DISTANCE MICRONS/ { step = $$4 * site } \
	  /^COMPONENTS / { $$2 = $$2 - 1 } \
	  $$1 == "-" && !removed && index($$2, removed_group) == 1 && $$2 !~ /_tie$$/ { removed = $$2; next } \
	  $$1 == "-" && !moved && index($$2, moved_group) == 1 && $$2 !~ /_tie$$/ { \
	    for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break }; \
	    moved = $$2 \
	  } \
	  removed != "" { gsub("\\( " removed " [^ )]+ \\) ?", "") } \
	  { print } \
	  END { if (!removed || !moved) exit 1; print removed > expected; print moved > expected }' \
	  $(1) > $(R20_CASES_DIR)/$(2).def
	if $(PYTHON3) checks/spare_cells.py $(R20_SETTINGS) --def $(R20_CASES_DIR)/$(2).def \
	    --reference $(R20_PNR_DIR)/6_spares.def --chains $(R20_PNR_DIR)/scan_chains.tsv \
	    > $(R20_CASES_DIR)/$(2).txt; then \
	  echo "spare cell check passed a removed and a moved spare cell"; exit 1; \
	fi
	cat $(R20_CASES_DIR)/$(2).txt
	grep "^FAIL spare cells kept: 1 removed: $$(sed -n 1p $(R20_CASES_DIR)/$(2).expected)$$" $(R20_CASES_DIR)/$(2).txt
	grep "^FAIL spare cells in place: 1 moved: $$(sed -n 2p $(R20_CASES_DIR)/$(2).expected) at " $(R20_CASES_DIR)/$(2).txt
	rm -f $(R20_CASES_DIR)/$(2).def
endef

r20-spare-check-fail: $(R20_PNR_DIR)/9_detail_place.def
	$(call spare_case,$<,spare_placed)

r20-routed-spare-check-fail: $(R20_PNR_DIR)/final.def
	$(call spare_case,$<,spare_routed)

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

CLOCK_FIGURES = $(PYTHON3) checks/clock_figures.py --timer $(TIMER) --threads $(CLOCK_FIGURES_THREADS) \
  --jobs $(CLOCK_FIGURES_JOBS) --timeout $(CLOCK_FIGURES_TIMEOUT)

r20-clock-figures:
	$(CLOCK_FIGURES) --run $(R20_SIGNOFF_RUN) --work $(R20_CHECKS_WORK)/clock_figures \
	  --summary $(R20_CHECKS_DIR)/clock_figures.txt

# The 1.2 layout misses both figures. The check must fail on it and name
# exactly the four SRAMs that lead by less than 30 ps at FF.
R12_SHORT_LEADS := u_lht.u_bank1 u_lht.u_bank3 u_ltc.u_bank1 u_ltc.u_bank3

r20-clock-figures-fail:
	mkdir -p $(R20_CASES_DIR)
	if $(CLOCK_FIGURES) --run $(R12_SIGNOFF_RUN) --work $(R20_CHECKS_WORK)/clock_figures_12 \
	    --summary $(R20_CASES_DIR)/clock_figures_12.txt > /dev/null; then \
	  echo "clock figures check passed the 1.2 layout"; exit 1; \
	fi
	grep "^FAIL SRAM lead FF: " $(R20_CASES_DIR)/clock_figures_12.txt
	for macro in $(R12_SHORT_LEADS); do \
	  grep -q "^FAIL SRAM lead FF: $$macro\.g_sram\.u_sram\.u_macro leads by" $(R20_CASES_DIR)/clock_figures_12.txt \
	    || { echo "clock figures check did not name $$macro"; exit 1; }; \
	done
	test $$(grep -c "^FAIL SRAM lead FF: " $(R20_CASES_DIR)/clock_figures_12.txt) -eq $(words $(R12_SHORT_LEADS))
	grep "^FAIL port registers FF: worst " $(R20_CASES_DIR)/clock_figures_12.txt
