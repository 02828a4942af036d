# ============================================================================
# model.mk
# Murphi model checks of updater and control port
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := updater cfg_port

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --colour off --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every model runs even when an earlier one fails. A time-out, a non-zero
# exit or a log without the clean summary fails the target.
.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  code=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1 || code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tail -n 1 | awk '{print $$1}' || true); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, time-out after $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL, exit $$code, see $$log"; status=1; \
	  else \
	    echo "model $$name: PASS, $$states states in $$seconds s"; \
	  fi; \
	done; \
	exit $$status
