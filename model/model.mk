# ============================================================================
# model.mk : Murphi protocol model runs
# ============================================================================

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
RUMUR         ?= rumur
MODEL_CC      ?= cc

MODEL_RUNS := slot_protocol directory_pipeline directory_pipeline_three

.PHONY: model
.SECONDARY:

# ----------------------------------------------------------------------------
# Generate
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# The liveness pass of the directory pipeline runs at three probes
$(MODEL_BUILD)/directory_pipeline_three.m: $(MODEL_SOURCE)/directory_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  PROBES *: *\)4;/\13;/' $< > $@
	grep -q '^  PROBES *: *3;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --colour off \
	  --deadlock-detection stuttering --output $@ $<

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A verifier exits non-zero on an error, a deadlock, a failed liveness
# property or a cover that was never hit.
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  echo "model $$run"; \
	  if ! $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; then \
	    grep -A3 'error trace for\|not hit\|liveness' $$log | grep -v 'further liveness' | head -20; \
	    echo "model $$run: FAIL, see $$log"; \
	    exit 1; \
	  fi; \
	  if ! grep -q 'No error found' $$log; then \
	    echo "model $$run: FAIL, no verdict in $$log"; \
	    exit 1; \
	  fi; \
	  grep 'states, .* rules fired' $$log; \
	done
	@echo "model: PASS"
