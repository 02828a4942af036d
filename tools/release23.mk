# ==============================================================================
# release23.mk
# Equivalence of release 2.3 with the 2.2 RTL
# ==============================================================================

# Release 2.3 lays out the 2.2 netlist again, so its placed and routed
# netlists are proved equal to the 2.2 RTL by the job of make equivalence
# (eqcheck, tools.mk), with the 2.2 synthesis as the reference netlist.
R23_DIR       := build/r23
R23_PNR_DIR   := $(R23_DIR)/pnr
R23_EQ_INPUTS  = $(R22_EQ_INPUTS)

$(R23_DIR)/equivalence-placed.done: $(R23_PNR_DIR)/9_detail_place.v $(R23_EQ_INPUTS)
	$(call r22_equivalence,$(basename $@),$<)
	touch $@

$(R23_DIR)/equivalence-routed.done: $(R23_PNR_DIR)/final.v $(R23_EQ_INPUTS)
	$(call r22_equivalence,$(basename $@),$<)
	touch $@

# Failure case: the placed netlist with the LTC bank 0 gate's clock input
# tied low must end in a difference, as for 2.2.
$(R23_DIR)/equivalence-bad/different: $(R23_PNR_DIR)/9_detail_place.v $(R23_EQ_INPUTS) checks/gating.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON3) checks/gating.py plant --netlist $< --out $(@D)/bad.v --macro u_ltc.u_bank0 --fault stopped
	if cmp -s $< $(@D)/bad.v; then echo "equivalence failure case: no macro clock gate to stop" >&2; exit 1; fi
	if $(call r22_equivalence,$(@D)/job,$(@D)/bad.v) > $(@D)/job.log 2>&1; then \
	    echo "equivalence failure case: the changed netlist passed" >&2; exit 1; fi
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(@D)/job/run.log
	touch $@

.PHONY: r23-equivalence-placed r23-equivalence-routed

r23-equivalence-placed: $(R23_DIR)/equivalence-placed.done $(R23_DIR)/equivalence-bad/different
	grep -h -m 1 'Verdict:' $(R23_DIR)/equivalence-placed/run.log

r23-equivalence-routed: $(R23_DIR)/equivalence-routed.done
	grep -h -m 1 'Verdict:' $(R23_DIR)/equivalence-routed/run.log
