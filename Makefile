# =============================================================================
# Makefile : probe engine build, test and sign-off targets
# =============================================================================

SHELL  := /bin/bash
LEVELS := probe_bank probe_batcher probe_engine

.PHONY: all test bench early model clean

all: place

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test: bench

clean:
	rm -rf build/*

-include flow/flow.mk
-include flow/probe_engine/top.mk
-include tb/tb.mk
-include model/model.mk
-include tests/xcheck/xcheck.mk
