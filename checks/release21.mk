# ============================================================================
# release21.mk
# Project checks of the spare-cell change of release 2.1
# ============================================================================

R21_CHECKS_DIR  ?= $(R21_DIR)/checks
R21_CHECKS_WORK ?= $(R21_DIR)/checks-work
PYTHON3         ?= python3

R21_SETTINGS   := --settings flow/settings.tcl --variant flow/settings_20.tcl
R21_CASES_DIR  := $(R21_CHECKS_WORK)/cases

# The routing layers of a metal-only change. M1 is listed, and reported
# apart, because the vias from M1 to M2 carry M1 landings. V0 and every layer
# below it stay closed.
R21_METAL_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

R21_RESET_X_DIR      := $(R21_CHECKS_WORK)/reset_x
R21_RESET_X_CASE_DIR := $(R21_CASES_DIR)/reset_x

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: r21-routed-checks r21-routed-checks-fail r21-route-check r21-route-check-fail r21-clock-figures \
        r21-gds-layer-check r21-gds-layer-check-fail \
        r21-routed-spare-check r21-routed-spare-check-fail \
        r21-reset-x-check r21-reset-x-check-fail \
        r21-drc-change-trial r21-drc-change-fail

r21-routed-checks: r21-route-check r21-gds-layer-check r21-routed-spare-check r21-reset-x-check r21-clock-figures

r21-routed-checks-fail: r21-route-check-fail r21-gds-layer-check-fail r21-routed-spare-check-fail r21-reset-x-check-fail \
                        r21-drc-change-fail

# ----------------------------------------------------------------------------
# Routed layout and clock figures
# ----------------------------------------------------------------------------

r21-route-check: $(R21_PNR_DIR)/final.def $(R21_MAP)
	$(PYTHON3) checks/floorplan_check.py $(R21_SETTINGS) --floorplan $(R20_PNR_DIR)/1_floorplan.def \
	  --routed $(R21_PNR_DIR)/final.def --spare-map $(R21_MAP)

# The 2.0 layout read with the 2.1 map has the two spare flops off the
# chains, which the check must find.
r21-route-check-fail: $(R20_PNR_DIR)/final.def $(R21_MAP)
	mkdir -p $(R21_CASES_DIR)
	if $(PYTHON3) checks/floorplan_check.py $(R21_SETTINGS) --floorplan $(R20_PNR_DIR)/1_floorplan.def \
	    --routed $(R20_PNR_DIR)/final.def --spare-map $(R21_MAP) > $(R21_CASES_DIR)/unchained_spares.txt; then \
	  echo "route check passed spare flops of the map off the chains"; exit 1; \
	fi
	grep -x "FAIL scan coverage: 2 scan flops on no chain, first spare_2_SDFHx1" $(R21_CASES_DIR)/unchained_spares.txt

# The change adds a sink to two clock leaves, so both figures of 2.0 are
# measured again on the 2.1 sign-off inputs.
r21-clock-figures:
	mkdir -p $(R21_CHECKS_DIR)
	$(CLOCK_FIGURES) --run $(R21_SIGNOFF_RUN) --work $(R21_CHECKS_WORK)/clock_figures \
	  --summary $(R21_CHECKS_DIR)/clock_figures.txt

# ----------------------------------------------------------------------------
# Layers of the change
# ----------------------------------------------------------------------------

GDS_LAYERS = $(PYTHON3) checks/gds_layers.py --allow "$(R21_METAL_LAYERS)"

r21-gds-layer-check: $(R20_PNR_DIR)/final.gds $(R21_PNR_DIR)/final.gds
	mkdir -p $(R21_CHECKS_DIR)
	$(GDS_LAYERS) $^ > $(R21_CHECKS_DIR)/gds_layers.txt || { cat $(R21_CHECKS_DIR)/gds_layers.txt; exit 1; }
	cat $(R21_CHECKS_DIR)/gds_layers.txt

# A copy of the 2.1 GDS with its first NAND2x1 moved one site east. The
# check must fail on the base layers of the cell.
r21-gds-layer-check-fail: $(R21_PNR_DIR)/final.gds
	mkdir -p $(R21_CASES_DIR)
	$(PYTHON3) tests/cases/move_gds_cell.py $< $(R21_CASES_DIR)/moved_cell.gds NAND2x1_ASAP7_75t_R 0.054
	if $(GDS_LAYERS) $< $(R21_CASES_DIR)/moved_cell.gds > $(R21_CASES_DIR)/moved_cell.txt; then \
	  echo "layer check passed a moved standard cell"; exit 1; \
	fi
	grep "^FAIL" $(R21_CASES_DIR)/moved_cell.txt
	grep -q "^FAIL base layers: .*GATE 7/0.*Active 11/0.*LISD 17/0.*V0 18/0.* differ" $(R21_CASES_DIR)/moved_cell.txt
	rm -f $(R21_CASES_DIR)/moved_cell.gds

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

R21_SPARE_CHECK = $(PYTHON3) checks/spare_cells.py $(R21_SETTINGS) --reference $(R20_PNR_DIR)/6_spares.def \
                  --chains $(R21_PNR_DIR)/scan_chains.tsv

r21-routed-spare-check: $(R21_PNR_DIR)/final.def $(R21_MAP)
	mkdir -p $(R21_CHECKS_DIR)
	$(R21_SPARE_CHECK) --def $< --map $(R21_MAP) --list $(R21_CHECKS_DIR)/spare_cells.txt

# Input A of spare_12_NAND2x1 is taken off its tie onto a net of the change,
# and a map that also lists spare_12_NOR2x1 is read with the 2.1 layout.
# The check must name the first as used outside the map and the second as
# still tied.
r21-routed-spare-check-fail: $(R21_PNR_DIR)/final.def $(R21_MAP)
	mkdir -p $(R21_CASES_DIR)
	sed -e 's/ ( spare_12_NAND2x1 A )//' -e 's/^\(    - eco21_global_only \)/\1( spare_12_NAND2x1 A ) /' \
	  $< > $(R21_CASES_DIR)/spare_untied.def
	if $(R21_SPARE_CHECK) --def $(R21_CASES_DIR)/spare_untied.def --map $(R21_MAP) \
	    > $(R21_CASES_DIR)/spare_untied.txt; then \
	  echo "spare cell check passed a spare input off its tie"; exit 1; \
	fi
	grep "^FAIL" $(R21_CASES_DIR)/spare_untied.txt
	grep -q "^FAIL spare use: 1 used but not in the map: spare_12_NAND2x1$$" $(R21_CASES_DIR)/spare_untied.txt
	grep -q "^FAIL spare ties and outputs: .*spare_12_NAND2x1/A on eco21_global_only, not spare_12_tie_net" \
	  $(R21_CASES_DIR)/spare_untied.txt
	rm -f $(R21_CASES_DIR)/spare_untied.def
	cp $(R21_MAP) $(R21_CASES_DIR)/spare_map_extra.tsv
	printf 'spare_12_NOR2x1\tA\teco21_global_only\tunused row\n' >> $(R21_CASES_DIR)/spare_map_extra.tsv
	if $(R21_SPARE_CHECK) --def $< --map $(R21_CASES_DIR)/spare_map_extra.tsv \
	    > $(R21_CASES_DIR)/spare_tied.txt; then \
	  echo "spare cell check passed a mapped spare left on its tie"; exit 1; \
	fi
	grep "^FAIL" $(R21_CASES_DIR)/spare_tied.txt
	grep -q "^FAIL spare use: 1 in the map but still tied: spare_12_NOR2x1$$" $(R21_CASES_DIR)/spare_tied.txt

# ----------------------------------------------------------------------------
# Reset state of the 2.1 netlist
# ----------------------------------------------------------------------------

# Bit 3 of CONTROL (global only) is loaded through the data input of its
# flop while the clk-domain reset is asserted, so it must read back as 0.
# scan_out is reported but not judged: the RTL ties it low, while in the
# netlist each bit is the last flop of a chain, a data flop without reset
# (u_chooser.slot_data_q[3][36] on chain 0), unknown until it is written.
R21_RESET_X = $(PYTHON3) checks/reset_x.py --read-bit 3=0 --not-judged scan_out

# The scan shift check writes the cell views of the netlist. Its chain
# files are not used here.
$(R21_RESET_X_DIR)/cell_views.v: $(R21_PNR_DIR)/final.v $(R21_PNR_DIR)/scan_chains.tsv
	$(PYTHON3) checks/scan_shift.py prepare --netlist $< --chains $(R21_PNR_DIR)/scan_chains.tsv --out $(@D)

r21-reset-x-check: $(R21_RESET_X_DIR)/sim.log
	mkdir -p $(R21_CHECKS_DIR)
	$(R21_RESET_X) --log $< > $(R21_CHECKS_DIR)/reset_x.txt || { cat $(R21_CHECKS_DIR)/reset_x.txt; exit 1; }
	cat $(R21_CHECKS_DIR)/reset_x.txt

# The reset term of global only is cut: input B of spare_9_NOR2x1 goes to
# the group's tie net, so the flop loads wdata_q[3], which has no reset, and
# bit 3 stays unknown. Cutting A1 of spare_9_AO22x1 instead is no failure
# case, because B2 of the AO22 is low in reset and the flop still loads 0.
$(R21_RESET_X_CASE_DIR)/final.v: $(R21_PNR_DIR)/final.v
	mkdir -p $(@D)
	sed '/ spare_9_NOR2x1 (/,/;/s/\.B([^)]*)/.B(spare_9_tie_net)/' $< > $@
	grep -A 1 ' spare_9_NOR2x1 (' $@ | grep -q '\.B(spare_9_tie_net)'

r21-reset-x-check-fail: $(R21_RESET_X_CASE_DIR)/sim.log
	if $(R21_RESET_X) --log $< > $(R21_CASES_DIR)/reset_x.txt; then \
	  echo "reset check passed the 2.1 netlist without the reset of global only"; exit 1; \
	fi
	cat $(R21_CASES_DIR)/reset_x.txt
	grep -q "^FAIL cfg_rdata: unknown with cfg_ack high" $(R21_CASES_DIR)/reset_x.txt
	grep -q "^FAIL read of 0x001 bit 3: x, expected 0" $(R21_CASES_DIR)/reset_x.txt

# ----------------------------------------------------------------------------
# DRC windows of the change
# ----------------------------------------------------------------------------

# The cells and nets of the change against the windows of the 2.0 default
# draw, which lie where those of 2.1 will
r21-drc-change-trial: $(R20_PNR_DIR)/final.def $(R21_PNR_DIR)/final.def
	mkdir -p $(R21_CHECKS_DIR)
	$(PYTHON3) flow/drc_windows.py --die 150.66 150.66 --change $^ $(R20_SIGNOFF_RUN) \
	  > $(R21_CHECKS_DIR)/drc_change_2.0_draw.txt || { cat $(R21_CHECKS_DIR)/drc_change_2.0_draw.txt; exit 1; }
	grep "^change:" $(R21_CHECKS_DIR)/drc_change_2.0_draw.txt

# A copy of the 2.1 layout without its NETS section. The count must fail.
r21-drc-change-fail: $(R20_PNR_DIR)/final.def $(R21_PNR_DIR)/final.def
	mkdir -p $(R21_CASES_DIR)
	sed '/^NETS /,/^END NETS/d' $(R21_PNR_DIR)/final.def > $(R21_CASES_DIR)/no_nets.def
	if $(PYTHON3) flow/drc_windows.py --die 150.66 150.66 --change $< $(R21_CASES_DIR)/no_nets.def \
	    $(R20_SIGNOFF_RUN) > $(R21_CASES_DIR)/no_nets.txt; then \
	  echo "DRC window count passed a layout without nets"; exit 1; \
	fi
	grep "^FAIL --change: .*no_nets.def: no NETS section" $(R21_CASES_DIR)/no_nets.txt
	rm -f $(R21_CASES_DIR)/no_nets.def
