# ============================================================================
# release23.mk
# Pin, chain end and view checks of release 2.3
# ============================================================================

R23_CHECKS_DIR := $(R23_DIR)/checks
R23_CASES_DIR  := $(R23_DIR)/checks-work/cases
R20_ROUTED_DEF := build/r20/pnr/final.def

.PHONY: r23-pin-file r23-pin-file-check r23-pin-file-fail r23-pin-check r23-pin-check-fail \
        r23-chain-ends r23-chain-ends-fail

# ----------------------------------------------------------------------------
# Pin file of the 2.0 slot
# ----------------------------------------------------------------------------

# Writes the committed file again from the routed 2.0 layout
r23-pin-file: $(R20_ROUTED_DEF) $(R22_SYNTH_NETLIST)
	$(PYTHON3) flow/slot_pins.py generate --def $(R20_ROUTED_DEF) --netlist $(R22_SYNTH_NETLIST) --out $(R23_PIN_FILE)

# The committed file must equal a fresh one from the routed 2.0 DEF. The
# DEF is not a prerequisite here: where it is missing, the check fails.
r23-pin-file-check: $(R22_SYNTH_NETLIST)
	mkdir -p $(R23_CHECKS_DIR)
	test -f $(R20_ROUTED_DEF) || { echo "FAIL no routed 2.0 DEF at $(R20_ROUTED_DEF)"; exit 1; }
	$(PYTHON3) flow/slot_pins.py generate --def $(R20_ROUTED_DEF) --netlist $(R22_SYNTH_NETLIST) \
	  --out $(R23_CHECKS_DIR)/slot_pins_20.tsv
	cmp $(R23_CHECKS_DIR)/slot_pins_20.tsv $(R23_PIN_FILE)
	echo "PASS $(R23_PIN_FILE) equals the pins of $(R20_ROUTED_DEF)"

# The generator must refuse a DEF with a pin off its track, a pin dropped
# and a pin added. The cases are copies of the placed 2.3 DEF, which holds
# the slot's pins.
r23_pin_file_case = \
	$(PYTHON3) tests/cases/slot_pin_case.py $< $(R23_CASES_DIR)/$(1).def $(1) cfg_ack; \
	if $(PYTHON3) flow/slot_pins.py generate --def $(R23_CASES_DIR)/$(1).def --netlist $(R22_SYNTH_NETLIST) \
	    --out $(R23_CASES_DIR)/$(1).tsv > $(R23_CASES_DIR)/$(1).txt; then \
	  echo "pin file generator passed the $(1) case"; exit 1; \
	fi; \
	grep "$(2)" $(R23_CASES_DIR)/$(1).txt; \
	test ! -e $(R23_CASES_DIR)/$(1).tsv; \
	rm -f $(R23_CASES_DIR)/$(1).def;

r23-pin-file-fail: $(R23_PNR_DIR)/9_detail_place.def $(R22_SYNTH_NETLIST)
	mkdir -p $(R23_CASES_DIR)
	$(call r23_pin_file_case,off_grid,^FAIL off-grid pin cfg_ack)
	$(call r23_pin_file_case,missing,^FAIL missing pin cfg_ack)
	$(call r23_pin_file_case,extra,^FAIL extra pin extra_pin)

# ----------------------------------------------------------------------------
# Pins of the layout
# ----------------------------------------------------------------------------

R23_PIN_DEF ?= $(R23_PNR_DIR)/9_detail_place.def

r23-pin-check: $(R23_PIN_DEF)
	$(PYTHON3) flow/slot_pins.py check --def $(R23_PIN_DEF) --pins $(R23_PIN_FILE)

# One pin moved by one track along its edge must fail
r23-pin-check-fail: $(R23_PIN_DEF)
	mkdir -p $(R23_CASES_DIR)
	$(PYTHON3) tests/cases/slot_pin_case.py $(R23_PIN_DEF) $(R23_CASES_DIR)/moved.def moved lu_req_valid
	if $(PYTHON3) flow/slot_pins.py check --def $(R23_CASES_DIR)/moved.def --pins $(R23_PIN_FILE) \
	    > $(R23_CASES_DIR)/moved.txt; then \
	  echo "pin check passed a moved pin"; exit 1; \
	fi
	grep "^FAIL moved pin lu_req_valid" $(R23_CASES_DIR)/moved.txt
	rm -f $(R23_CASES_DIR)/moved.def

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

R23_CHAIN_NETLIST ?= $(R23_PNR_DIR)/9_detail_place.v

r23-chain-ends: $(R23_CHAIN_NETLIST)
	$(PYTHON3) checks/chain_ends.py check --netlist $(R23_CHAIN_NETLIST) --chains $(R23_PNR_DIR)/scan_chains.tsv

# A cfg_clk flop planted at the head of chain 0 must fail
r23-chain-ends-fail: $(R23_CHAIN_NETLIST)
	mkdir -p $(R23_CASES_DIR)
	$(PYTHON3) checks/chain_ends.py plant --chains $(R23_PNR_DIR)/scan_chains.tsv --chain 0 \
	  --flop 'u_cfg_port.u_ack_sync.stable_q$$_DFF_P_' --out $(R23_CASES_DIR)/chains_cfg_head.tsv
	if $(PYTHON3) checks/chain_ends.py check --netlist $(R23_CHAIN_NETLIST) \
	    --chains $(R23_CASES_DIR)/chains_cfg_head.tsv > $(R23_CASES_DIR)/chains_cfg_head.txt; then \
	  echo "chain end check passed a cfg_clk flop at a head"; exit 1; \
	fi
	grep "^FAIL chain 0 head u_cfg_port.u_ack_sync.stable_q" $(R23_CASES_DIR)/chains_cfg_head.txt
