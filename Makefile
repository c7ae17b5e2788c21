# =============================================================================
# Makefile : probe engine build, test and sign-off targets
# =============================================================================

SHELL  := /bin/bash
LEVELS := probe_bank probe_batcher probe_engine

.PHONY: all test function bench early physical check-bank-floorplan model clean

all: place

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# Testbench runs, coverage and mutants at each level, through sign-off
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_CORES  := 3

function: $(LEVELS:%=function-%)

$(LEVELS:%=function-%): function-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/signoff/$*.function > build/signoff-$*.function.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR)|survivor|SIGNOFF" build/signoff-$*.function.log; exit $$status

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# -----------------------------------------------------------------------------
# Constraints and placement in CI
# -----------------------------------------------------------------------------

# The bank is placed; the batcher and the top are judged on their netlists.
early: early-probe_bank early-probe_batcher early-probe_engine

early-probe_bank: build/probe_bank/8_place.odb
	signoff run signoff/probe_bank.toml --early $< --out build/signoff/probe_bank.early

early-probe_batcher: build/probe_batcher/synth.v
	signoff run signoff/probe_batcher.toml --early $< --out build/signoff/probe_batcher.early

early-probe_engine: build/probe_engine/synth.v
	signoff run signoff/probe_engine.toml --early $< --out build/signoff/probe_engine.early

# Floorplan and scan targets of the placed bank, and the check's own failure
# on a bad copy of the settings
check-bank-floorplan: build/probe_bank/8_place.odb
	LEVEL=probe_bank DATABASE=$< $(FLOW_OPENROAD) scripts/check_floorplan.tcl | grep check_floorplan
	$(MAKE) --no-print-directory check-floorplan-fails
	LEVEL=probe_bank DESIGN=$< $(FLOW_OPENROAD) scripts/vt_share.tcl | grep vt_share

physical: ci-flow check-bank-floorplan early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test:
	$(MAKE) --no-print-directory -j3 function
	$(MAKE) --no-print-directory -j3 physical
	$(MAKE) --no-print-directory xcheck xcheck-fails
	@echo "make test: function, placement, early sign-off and four-state checks all passed"

clean:
	rm -rf build/*

-include flow/flow.mk
-include flow/probe_engine/top.mk
-include tb/tb.mk
-include model/model.mk
-include tests/xcheck/xcheck.mk
-include scripts/checks.mk
