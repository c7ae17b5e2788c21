# =============================================================================
# Makefile : probe engine build, test and sign-off targets
# =============================================================================

SHELL  := /bin/bash
LEVELS := probe_bank probe_batcher probe_engine

.PHONY: all test function bench early physical check-bank-floorplan check-batcher-outline model clean \
        signoff signoff-runs signoff-checks handoff picture

all: handoff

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
	LEVEL=probe_bank DATABASE=$< $(FLOW_OPENROAD) scripts/check_floorplan.tcl | grep check_floorplan; \
	  test $${PIPESTATUS[0]} = 0
	$(MAKE) --no-print-directory check-floorplan-fails
	LEVEL=probe_bank DESIGN=$< $(FLOW_OPENROAD) scripts/vt_share.tcl | grep vt_share; \
	  test $${PIPESTATUS[0]} = 0

# The batcher's outline against the frozen one, on its floorplan, and the
# check's own failure on the outline before the window grew to 64
check-batcher-outline: build/probe_batcher/2_floorplan.odb
	LEVEL=probe_batcher DATABASE=$< OUTLINE_ONLY=1 $(FLOW_OPENROAD) scripts/check_floorplan.tcl | grep check_floorplan; \
	  test $${PIPESTATUS[0]} = 0
	@if LEVEL=probe_batcher DATABASE=$< OUTLINE_ONLY=1 OUTLINE="49.302 120.150" \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > build/probe_batcher/outline_fails.log 2>&1; then \
	  echo "check-batcher-outline: the old outline passed"; exit 1; \
	fi
	@grep "check_floorplan: FAIL outline" build/probe_batcher/outline_fails.log
	@echo "check-batcher-outline: the old outline was rejected, as expected"

physical: ci-flow check-bank-floorplan check-batcher-outline early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test:
	$(MAKE) --no-print-directory -j3 function
	$(MAKE) --no-print-directory -j3 physical
	$(MAKE) --no-print-directory xcheck xcheck-fails
	@echo "make test: function, placement, early sign-off and four-state checks all passed"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Each level is rebuilt to GDS and run through the signoff command, the
# partitions ahead of the top, whose levels check reads their verdicts.
# A run records its verdict and never stops make, so that every level and
# check is reported. The target then fails on any verdict other than
# SIGNOFF PASS and on any own check that fails.
SIGNOFF_CORES := 4
# The top's run waits for both partitions' runs and the top's GDS, so it
# runs alone.
SIGNOFF_CORES_probe_engine := 12
SIGNOFF_OUT   := build/signoff

$(LEVELS:%=$(SIGNOFF_OUT)/%/report.json): $(SIGNOFF_OUT)/%/report.json: build/%/final.gds build/%/final.odb \
                                          signoff/%.toml signoff/%.limits.toml signoff/pending
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff run $*"
	@signoff run signoff/$*.toml -j $(or $(SIGNOFF_CORES_$*),$(SIGNOFF_CORES)) --record --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	  grep -E "^SIGNOFF" $(SIGNOFF_OUT)/$*.log || echo "signoff run $*: no verdict, see $(SIGNOFF_OUT)/$*.log"
	@test -f $@ || echo '{"verdict": "ERROR"}' > $@

$(SIGNOFF_OUT)/probe_engine/report.json: $(SIGNOFF_OUT)/probe_bank/report.json \
                                         $(SIGNOFF_OUT)/probe_batcher/report.json

signoff-runs: $(LEVELS:%=$(SIGNOFF_OUT)/%/report.json)

# Own checks on the routed netlists, which the signoff runs wrote. Each goes
# on past a failing part (make -k), so that every part is reported.
SIGNOFF_CHECKS := checks checks-fails vt-share sim-latency xcheck xcheck-fails

signoff-checks: signoff-runs
	@for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) -k --no-print-directory $$check CHECKS_SOURCE=routed CHECKS_SIGNOFF=$(SIGNOFF_OUT) \
	    CHANNELS_TOP=build/probe_engine/final.odb VT_STAGE=final VT_LEVELS="$(LEVELS)" \
	    > $(SIGNOFF_OUT)/check-$$check.log 2>&1; \
	  echo "$$check: exit $$?" | tee $(SIGNOFF_OUT)/check-$$check.status; \
	done

signoff: signoff-checks
	@status=0; \
	for level in $(LEVELS); do \
	  verdict=$$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    $(SIGNOFF_OUT)/$$level/report.json); \
	  echo "signoff: $$level $$verdict"; \
	  test "$$verdict" = PASS || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  cat $(SIGNOFF_OUT)/check-$$check.status; \
	  grep -q "exit 0$$" $(SIGNOFF_OUT)/check-$$check.status || status=1; \
	done; \
	test $$status = 0 && echo "signoff: every level and check passed" || { echo "signoff: FAIL"; exit 1; }

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Layout, abstract, Liberty of each corner, netlist, extracted parasitics of
# each corner and constraints of every level in one folder a level, with the
# partitions' budgets, the flat timing reports and the lookup latency per
# bank, written by scripts/handoff.mk
HANDOFF := build/handoff

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# The routed top as drawn in the README, written by scripts/layout_picture.tcl
picture: doc/images/probe_engine_routed.png

doc/images/probe_engine_routed.png: build/probe_engine/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DATABASE=$< PICTURE=$@ \
	  openroad -no_init -no_splash -exit -threads 1 scripts/layout_picture.tcl \
	  > build/probe_engine/logs/picture.log 2>&1 || { tail -n 20 build/probe_engine/logs/picture.log; exit 1; }

clean:
	rm -rf build/*

-include flow/flow.mk
-include flow/probe_engine/top.mk
-include tb/tb.mk
-include model/model.mk
-include tests/xcheck/xcheck.mk
-include scripts/checks.mk
include scripts/handoff.mk
