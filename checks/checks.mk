# ============================================================================
# checks.mk
# Project checks of the layout, netlist and RTL
# ============================================================================

PNR_DIR    ?= build/pnr
PYTHON3    ?= python3
CHECKS_DIR ?= build/checks
CASES_DIR  := $(CHECKS_DIR)/tests

# The scripts share checks/netlist.py and leave no byte code in the tree
export PYTHONDONTWRITEBYTECODE := 1

# The routed netlist once it exists, else the placed one, with the chain file
# that the scan stitch wrote beside it
CHECK_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/9_detail_place.v)
CHECK_CHAINS  ?= $(dir $(CHECK_NETLIST))scan_chains.tsv
BIST_NETLIST  ?= $(CHECK_NETLIST)

SCAN_SHIFT_DIR ?= $(CHECKS_DIR)/scan_shift
RESET_X_DIR    ?= $(CHECKS_DIR)/reset_x
RESET_X_RTL    ?= $(RTL_FILES)

.PHONY: project-checks project-checks-fail routed-checks routed-checks-fail \
        floorplan-check floorplan-check-fail route-check route-check-fail \
        scan-shift-check scan-shift-check-fail \
        reset-x-check reset-x-check-fail \
        slvt-check slvt-check-fail \
        bist-paths-check bist-paths-check-fail \
        lef-m7-check lef-m7-check-fail

# The placed set runs in CI. The routed set adds the checks of the final
# layout and runs with the whole sign-off.
project-checks: floorplan-check scan-shift-check reset-x-check slvt-check bist-paths-check

project-checks-fail: floorplan-check-fail scan-shift-check-fail reset-x-check-fail \
                     slvt-check-fail bist-paths-check-fail

routed-checks: project-checks route-check

routed-checks-fail: project-checks-fail route-check-fail

# ----------------------------------------------------------------------------
# Floorplan and scan structure
# ----------------------------------------------------------------------------

floorplan-check: $(PNR_DIR)/9_detail_place.def
	$(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/9_detail_place.def

# A copy of the layout with one lookup pin moved to the south edge. The
# target passes only when the check fails on it, and for that pin.
floorplan-check-fail: $(PNR_DIR)/9_detail_place.def
	mkdir -p $(CASES_DIR)
	$(PYTHON3) tests/cases/move_pin.py $(PNR_DIR)/9_detail_place.def $(CASES_DIR)/moved_pin.def lu_req_valid
	if $(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def \
	    --placed $(CASES_DIR)/moved_pin.def > $(CASES_DIR)/moved_pin.txt; then \
	  echo "floorplan check passed a moved pin"; exit 1; \
	fi
	grep "FAIL pin sides.*lu_req_valid" $(CASES_DIR)/moved_pin.txt

# The same targets on the routed layout, read shape by shape. Utilization is
# given without fill, and the fill is held to the rows.
route-check: $(PNR_DIR)/final.def
	$(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --routed $(PNR_DIR)/final.def

# The first vertical M7 wire of a signal net is moved onto the nearest
# reserved track. The check must fail and name that wire and track.
route-check-fail: $(PNR_DIR)/final.def
	mkdir -p $(CASES_DIR)
	$(PYTHON3) tests/cases/move_m7_wire.py $(PNR_DIR)/final.def $(CASES_DIR)/moved_m7_wire.def \
	  flow/settings.tcl > $(CASES_DIR)/moved_m7_wire.expected
	if $(PYTHON3) checks/floorplan_check.py --floorplan $(PNR_DIR)/1_floorplan.def \
	    --routed $(CASES_DIR)/moved_m7_wire.def > $(CASES_DIR)/moved_m7_wire.txt; then \
	  echo "route check passed an M7 wire on a reserved track"; exit 1; \
	fi
	grep "^FAIL M7 shapes off reserved tracks" $(CASES_DIR)/moved_m7_wire.txt \
	  | grep -F -f $(CASES_DIR)/moved_m7_wire.expected
	rm -f $(CASES_DIR)/moved_m7_wire.def

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chain table is written afresh on every run, so the simulation behind
# sim.log (tools/checks_sim.mk) runs again. Nothing here builds the netlist.
scan-shift-check:
	$(PYTHON3) checks/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --out $(SCAN_SHIFT_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(SCAN_SHIFT_DIR)/sim.log
	$(PYTHON3) checks/scan_shift.py judge --table $(SCAN_SHIFT_DIR)/chains.txt --log $(SCAN_SHIFT_DIR)/sim.log

# Flop 100 of chain 3 is bypassed, so the chain must come out one flop short
# and with the other polarity, while the other chains pass.
scan-shift-check-fail:
	mkdir -p $(CASES_DIR)
	$(PYTHON3) tests/cases/cut_chain.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CASES_DIR)/cut_chain.v 3 100
	$(PYTHON3) checks/scan_shift.py prepare --netlist $(CASES_DIR)/cut_chain.v --chains $(CHECK_CHAINS) \
	  --out $(CASES_DIR)/scan_shift
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(CASES_DIR)/scan_shift/sim.log \
	  SCAN_SHIFT_DIR=$(CASES_DIR)/scan_shift CHECK_NETLIST=$(CASES_DIR)/cut_chain.v
	if $(PYTHON3) checks/scan_shift.py judge --table $(CASES_DIR)/scan_shift/chains.txt \
	    --log $(CASES_DIR)/scan_shift/sim.log > $(CASES_DIR)/cut_chain.txt; then \
	  echo "scan shift check passed a cut chain"; exit 1; \
	fi
	cat $(CASES_DIR)/cut_chain.txt
	length=$$(awk '$$1 == 3 { print $$2 }' $(CASES_DIR)/scan_shift/chains.txt); \
	grep "^FAIL chain 3: .* repeats the input after $$((length - 1)) cycles" $(CASES_DIR)/cut_chain.txt
	grep -x "15 passed, 1 failed" $(CASES_DIR)/cut_chain.txt

# ----------------------------------------------------------------------------
# Reset state of the RTL
# ----------------------------------------------------------------------------

reset-x-check: $(RESET_X_DIR)/sim.log
	$(PYTHON3) checks/reset_x.py --log $<

# The BIST done flag loses its reset and, being sticky, must stay unknown
reset-x-check-fail:
	mkdir -p $(CASES_DIR)/reset_x/rtl
	$(PYTHON3) tests/cases/drop_reset.py rtl/itp_mbist.sv $(CASES_DIR)/reset_x/rtl/itp_mbist.sv done_q
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(CASES_DIR)/reset_x/sim.log \
	  RESET_X_DIR=$(CASES_DIR)/reset_x RESET_X_RTL="$(patsubst rtl/itp_mbist.sv,$(CASES_DIR)/reset_x/rtl/itp_mbist.sv,$(RESET_X_RTL))"
	if $(PYTHON3) checks/reset_x.py --log $(CASES_DIR)/reset_x/sim.log > $(CASES_DIR)/reset_x.txt; then \
	  echo "reset check passed a register without reset"; exit 1; \
	fi
	cat $(CASES_DIR)/reset_x.txt
	grep "^FAIL mbist_done: unknown at cycle" $(CASES_DIR)/reset_x.txt

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt-check:
	$(PYTHON3) checks/slvt_share.py --design $(CHECK_NETLIST)

slvt-check-fail:
	mkdir -p $(CASES_DIR)
	$(PYTHON3) tests/cases/swap_vt.py $(CHECK_NETLIST) $(CASES_DIR)/swapped_vt.v
	if $(PYTHON3) checks/slvt_share.py --design $(CASES_DIR)/swapped_vt.v > $(CASES_DIR)/swapped_vt.txt; then \
	  echo "SLVT check passed half the cells in SLVT"; exit 1; \
	fi
	cat $(CASES_DIR)/swapped_vt.txt
	grep "^FAIL SLVT share" $(CASES_DIR)/swapped_vt.txt

# ----------------------------------------------------------------------------
# BIST mux and read paths
# ----------------------------------------------------------------------------

bist-paths-check:
	$(PYTHON3) checks/bist_paths.py --netlist $(BIST_NETLIST) --work-dir $(CHECKS_DIR)/bist_paths

# An AND gate between rd_out[5] of the first GTC bank and its capture flop
bist-paths-check-fail:
	mkdir -p $(CASES_DIR)
	$(PYTHON3) tests/cases/insert_gate.py $(BIST_NETLIST) $(CASES_DIR)/read_gate.v \
	  'u_gtc.u_bank0.capture_q[5]' D AND2x2_ASAP7_75t_R scan_en
	if $(PYTHON3) checks/bist_paths.py --netlist $(CASES_DIR)/read_gate.v \
	    --work-dir $(CASES_DIR)/bist_paths > $(CASES_DIR)/read_gate.txt; then \
	  echo "BIST path check passed a gate on a read path"; exit 1; \
	fi
	cat $(CASES_DIR)/read_gate.txt
	grep -F "FAIL read: u_gtc.u_bank0.g_sram.u_sram.u_macro rd_out[5] reaches AND2x2_ASAP7_75t_R inserted_gate pin A" \
	  $(CASES_DIR)/read_gate.txt

# ----------------------------------------------------------------------------
# Abstract M7 openings
# ----------------------------------------------------------------------------

HANDOFF_DIR ?= build/handoff

lef-m7-check: $(HANDOFF_DIR)/itp.lef
	$(PYTHON3) checks/lef_m7_check.py --lef $<

# The strip west of the reserved track nearest x = 100 um is widened over
# that track. The check must fail and name exactly that one track.
lef-m7-check-fail: $(HANDOFF_DIR)/itp.lef
	mkdir -p $(CASES_DIR)
	$(PYTHON3) tests/cases/cover_m7_track.py $< $(CASES_DIR)/covered_m7.lef flow/settings.tcl 100 \
	  > $(CASES_DIR)/covered_m7.expected
	if $(PYTHON3) checks/lef_m7_check.py --lef $(CASES_DIR)/covered_m7.lef > $(CASES_DIR)/covered_m7.txt; then \
	  echo "LEF M7 check passed a covered reserved track"; exit 1; \
	fi
	cat $(CASES_DIR)/covered_m7.txt
	grep "^FAIL M7 reserved tracks open: 1 of [0-9]* covered, track $$(cat $(CASES_DIR)/covered_m7.expected) under OBS" \
	  $(CASES_DIR)/covered_m7.txt
