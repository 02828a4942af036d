# ============================================================================
# checks.mk
# Floorplan and scan check of the placed layout
# ============================================================================

PNR_DIR ?= build/pnr
PYTHON3 ?= python3

.PHONY: floorplan-check floorplan-check-fail

floorplan-check: $(PNR_DIR)/9_detail_place.def
	$(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/9_detail_place.def

# A copy of the layout with one lookup pin moved to the south edge. The
# target passes only when the check fails on it, and for that pin.
floorplan-check-fail: $(PNR_DIR)/9_detail_place.def
	mkdir -p $(PNR_DIR)/tests
	$(PYTHON3) tests/cases/move_pin.py $(PNR_DIR)/9_detail_place.def \
	  $(PNR_DIR)/tests/moved_pin.def lu_req_valid
	if $(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def \
	    --placed $(PNR_DIR)/tests/moved_pin.def > $(PNR_DIR)/tests/moved_pin.txt; then \
	  echo "floorplan check passed a moved pin"; exit 1; \
	fi
	grep "FAIL pin sides.*lu_req_valid" $(PNR_DIR)/tests/moved_pin.txt
