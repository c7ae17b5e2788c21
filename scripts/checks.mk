# =============================================================================
# checks.mk : own sign-off checks beside the signoff command
# =============================================================================

CHECKS_BUILD    := build/checks
CHECKS_CORES    := 3
CHECKS_LEVELS   := probe_bank probe_batcher probe_engine
CHECKS_PARTS    := u_bank0=probe_bank u_bank1=probe_bank u_bank2=probe_bank u_bank3=probe_bank \
                   u_batcher=probe_batcher
CHECKS_STA      := sta -no_init -no_splash -exit -threads 1
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads 1
CHECKS_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_MACROS   := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

.PHONY: checks checks-fails flat-timing flat-timing-fails budgets budgets-fails \
        channels channels-fails clock-tree clock-tree-fails

checks: flat-timing budgets channels clock-tree scan-shift

checks-fails: flat-timing-fails budgets-fails channels-fails clock-tree-fails scan-shift-fails

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

# Folders that a recipe writes into with make's own file function, which
# runs before any line of the recipe
$(CHECKS_BUILD)/%/:
	mkdir -p $@

# CHECKS_SOURCE is a database stage of the flow (8_place, 10_cts), whose
# netlists are written here with parasitics estimated from placement, or
# "routed", which reads each level's signoff run under CHECKS_SIGNOFF.
CHECKS_SOURCE  ?= 8_place
CHECKS_SIGNOFF ?= build/signoff
CHECKS_CLOCKS  ?= $(if $(filter 8_place,$(CHECKS_SOURCE)),ideal,propagated)

ifeq ($(CHECKS_SOURCE),routed)
checks_netlist    = $(CHECKS_SIGNOFF)/$(1)/layout/final.v
checks_parasitics = $(CHECKS_SIGNOFF)/$(1)/parasitics/{corner}.spef
else
checks_netlist    = $(CHECKS_BUILD)/$(CHECKS_SOURCE)/$(1).v
checks_parasitics = $(CHECKS_BUILD)/$(CHECKS_SOURCE)/$(1).spef
endif

CHECKS_NETLISTS   := $(foreach level,$(CHECKS_LEVELS),$(call checks_netlist,$(level)))
CHECKS_PARASITICS := probe_engine=$(call checks_parasitics,probe_engine) \
  $(foreach part,$(CHECKS_PARTS),$(word 1,$(subst =, ,$(part)))=$(call checks_parasitics,$(word 2,$(subst =, ,$(part)))))

# Clock wires are estimated on M5, where the tree is routed.
define CHECKS_EXPORT_TCL
source $$::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $$::env(LIBERTY) {
  read_liberty $$library
}
read_db $$::env(DATABASE)
source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $$::env(OUTPUT).spef
write_verilog $$::env(OUTPUT).v
endef

CHECKS_SLOW_LIBERTY := $(wildcard $(CHECKS_NLDM)/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
                       $(CHECKS_MACROS:%=$(CHECKS_NLDM)/%.lib)
CHECKS_VIEWS        := build/probe_bank/views/probe_bank_SS.lib build/probe_batcher/views/probe_batcher_SS.lib

$(CHECKS_BUILD)/$(CHECKS_SOURCE)/%.v: build/%/$(CHECKS_SOURCE).odb | $(CHECKS_BUILD)/$(CHECKS_SOURCE)/
	$(file >$(CHECKS_BUILD)/export.tcl,$(CHECKS_EXPORT_TCL))
	@echo "export $* from $<"
	@LIBERTY="$(CHECKS_SLOW_LIBERTY) $(if $(filter probe_engine,$*),$(CHECKS_VIEWS))" \
	  DATABASE=$< OUTPUT=$(basename $@) \
	  $(CHECKS_OPENROAD) $(CHECKS_BUILD)/export.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }

$(CHECKS_BUILD)/$(CHECKS_SOURCE)/%.spef: $(CHECKS_BUILD)/$(CHECKS_SOURCE)/%.v
	@test -f $@

# The ICG cells' clock arcs carry a when condition that OpenSTA evaluates
# against case analysis. With test_mode held high the arc disappears and
# every reg_clk register goes untimed, so the condition is removed from a
# run-time copy of the sequential Liberty.
CHECKS_LIBERTY := $(CHECKS_BUILD)/liberty

$(CHECKS_LIBERTY)/%.lib: $(CHECKS_NLDM)/%.lib
	@mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@
	@test "$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@)" = 0

CHECKS_SEQUENTIAL := $(foreach corner,SS TT FF,$(foreach flavor,LVT RVT SLVT, \
                       $(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# One sta session for each mode and corner, so a generated clock never
# mixes the latencies of two corners. Run with make -j $(CHECKS_CORES).
FLAT_MODES   := func scan_shift
FLAT_CORNERS := SS TT FF
FLAT_BUILD   := $(CHECKS_BUILD)/flat_timing/$(CHECKS_SOURCE)
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode).$(corner).log))
FLAT_INPUTS  := scripts/flat_timing.tcl $(CHECKS_SEQUENTIAL) $(FLAT_MODES:%=flow/probe_engine/%.sdc) \
                $(CHECKS_NETLISTS) $(if $(filter routed,$(CHECKS_SOURCE)),,$(CHECKS_LEVELS:%=$(CHECKS_BUILD)/$(CHECKS_SOURCE)/%.spef))

# A session records its verdict in its log and never stops make, so that
# every mode and corner is reported. The target then fails on any log
# without a PASS, a crash included.
$(FLAT_BUILD)/%.log: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "flat_timing.tcl $*"
	@MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
	  FLAT_NETLISTS="$(CHECKS_NETLISTS)" FLAT_PARASITICS="$(CHECKS_PARASITICS)" \
	  FLAT_CLOCKS=$(CHECKS_CLOCKS) FLAT_SEQUENTIAL_LIBERTY=$(CHECKS_LIBERTY) FLAT_REPORTS=$(@D) \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $@ 2>&1 || true

flat-timing: $(FLAT_RUNS)
	@grep -h "^flat_timing: .* \(setup\|PASS\|FAIL\)" $^
	@for log in $^; do \
	  grep -q "^flat_timing: .* PASS$$" $$log || { echo "flat-timing: FAIL, see $$log"; exit 1; }; \
	done
	@echo "flat-timing: PASS, $(CHECKS_SOURCE) netlists, clocks $(CHECKS_CLOCKS)"

# A copy of the functional constraints with the clock at 600 ps must fail
# on setup at the slow corner.
FLAT_BAD := $(CHECKS_BUILD)/flat_timing/bad

flat-timing-fails: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD)
	sed 's/-period 909 /-period 600 /' flow/probe_engine/func.sdc > $(FLAT_BAD)/func.sdc
	@! cmp -s flow/probe_engine/func.sdc $(FLAT_BAD)/func.sdc
	@if MODE=func CORNER=SS FLAT_SDC=$(FLAT_BAD)/func.sdc \
	    FLAT_NETLISTS="$(CHECKS_NETLISTS)" FLAT_PARASITICS="$(CHECKS_PARASITICS)" \
	    FLAT_CLOCKS=$(CHECKS_CLOCKS) FLAT_SEQUENTIAL_LIBERTY=$(CHECKS_LIBERTY) FLAT_REPORTS=$(FLAT_BAD) \
	    $(CHECKS_STA) scripts/flat_timing.tcl > $(FLAT_BAD)/func.SS.log 2>&1; then \
	  echo "flat-timing-fails: the 600 ps clock passed"; exit 1; \
	fi
	@grep "^flat_timing: .* \(setup\|FAIL\)" $(FLAT_BAD)/func.SS.log
	@grep -q "^flat_timing: func SS FAIL negative slack" $(FLAT_BAD)/func.SS.log \
	  || { echo "flat-timing-fails: the run failed for another reason"; exit 1; }
	@echo "flat-timing-fails: the 600 ps clock was rejected, as expected"

# -----------------------------------------------------------------------------
# Partition budgets
# -----------------------------------------------------------------------------

# Setup is judged at SS, hold at SS and FF, in one sta session a corner.
BUDGETS_CORNERS := SS FF
BUDGETS_BUILD   := $(CHECKS_BUILD)/budgets/$(CHECKS_SOURCE)
BUDGETS_RUNS    := $(BUDGETS_CORNERS:%=$(BUDGETS_BUILD)/func.%.log)
BUDGETS_INPUTS  := scripts/partition_budgets.tcl flow/probe_bank/func.sdc flow/probe_batcher/func.sdc \
                   $(filter-out scripts/flat_timing.tcl,$(FLAT_INPUTS))
BUDGETS_FLAT    = FLAT_NETLISTS="$(CHECKS_NETLISTS)" FLAT_PARASITICS="$(CHECKS_PARASITICS)" \
                  FLAT_CLOCKS=$(CHECKS_CLOCKS) FLAT_SEQUENTIAL_LIBERTY=$(CHECKS_LIBERTY)

$(BUDGETS_BUILD)/%.log: $(BUDGETS_INPUTS)
	@mkdir -p $(@D)
	@echo "partition_budgets.tcl $*"
	@MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) $(BUDGETS_FLAT) BUDGETS_REPORTS=$(@D) \
	  $(CHECKS_STA) scripts/partition_budgets.tcl > $@ 2>&1 || true

budgets: $(BUDGETS_RUNS)
	@grep -h "^budgets: .* \(reference\|instance\|setup\|hold\|PASS\|FAIL\)" $^ || true
	@for log in $^; do \
	  grep -q "^budgets: .* PASS$$" $$log || { echo "budgets: FAIL, see $$log"; exit 1; }; \
	done
	@echo "budgets: PASS, $(CHECKS_SOURCE) netlists, clocks $(CHECKS_CLOCKS)"

# A copy of the bank constraints with 50 ps outside in place of 500 ps must
# fail on setup at all four banks.
BUDGETS_BAD := $(CHECKS_BUILD)/budgets/bad

budgets-fails: $(BUDGETS_INPUTS)
	@mkdir -p $(BUDGETS_BAD)
	sed 's/-max 500 /-max 50 /' flow/probe_bank/func.sdc > $(BUDGETS_BAD)/probe_bank.sdc
	@! cmp -s flow/probe_bank/func.sdc $(BUDGETS_BAD)/probe_bank.sdc
	@if MODE=func CORNER=SS BUDGETS_SDCS="probe_bank=$(BUDGETS_BAD)/probe_bank.sdc" $(BUDGETS_FLAT) \
	    BUDGETS_REPORTS=$(BUDGETS_BAD) $(CHECKS_STA) scripts/partition_budgets.tcl > $(BUDGETS_BAD)/func.SS.log 2>&1; then \
	  echo "budgets-fails: the 50 ps bank budget passed"; exit 1; \
	fi
	@grep "^budgets: .* FAIL" $(BUDGETS_BAD)/func.SS.log
	@for bank in u_bank0 u_bank1 u_bank2 u_bank3; do \
	  grep -q "^budgets: func SS FAIL $$bank bank_inputs setup .* budget of 50 ps" $(BUDGETS_BAD)/func.SS.log \
	    || { echo "budgets-fails: $$bank was not rejected on its 50 ps budget"; exit 1; }; \
	done
	@echo "budgets-fails: the 50 ps bank budget was rejected at all four banks, as expected"

# -----------------------------------------------------------------------------
# Channels and starting utilization
# -----------------------------------------------------------------------------

CHANNELS_BUILD := $(CHECKS_BUILD)/channels
CHANNELS_TOP   ?= build/probe_engine/8_place.odb

channels: $(CHANNELS_TOP) build/probe_bank/2_floorplan.odb build/probe_batcher/2_floorplan.odb
	@mkdir -p $(CHANNELS_BUILD)
	@TOP_DATABASE=$(CHANNELS_TOP) $(CHECKS_OPENROAD) scripts/channels.tcl > $(CHANNELS_BUILD)/channels.log 2>&1; \
	  status=$$?; grep "^channels:" $(CHANNELS_BUILD)/channels.log; \
	  test $$status = 0 && tail -n 1 $(CHANNELS_BUILD)/channels.log | grep -q "^channels: PASS"

# A copy of the top with u_bank1 moved 3 um east must fail on the channel
# between bank 0 and bank 1, which becomes 13.8 um.
CHANNELS_BAD := $(CHANNELS_BUILD)/bad

define CHANNELS_MOVE_TCL
read_db $(CHANNELS_TOP)
set bank [[ord::get_db_block] findInst u_bank1]
$$bank setPlacementStatus PLACED
lassign [$$bank getLocation] x y
$$bank setLocation [expr {$$x + 3000}] $$y
write_db $(CHANNELS_BAD)/moved_bank.odb
endef

channels-fails: $(CHANNELS_TOP) build/probe_bank/2_floorplan.odb build/probe_batcher/2_floorplan.odb | $(CHANNELS_BAD)/
	$(file >$(CHANNELS_BAD)/move.tcl,$(CHANNELS_MOVE_TCL))
	$(CHECKS_OPENROAD) $(CHANNELS_BAD)/move.tcl > $(CHANNELS_BAD)/move.log 2>&1
	@if TOP_DATABASE=$(CHANNELS_BAD)/moved_bank.odb $(CHECKS_OPENROAD) scripts/channels.tcl \
	    > $(CHANNELS_BAD)/channels.log 2>&1; then \
	  echo "channels-fails: the moved bank passed"; exit 1; \
	fi
	@grep "^channels: FAIL" $(CHANNELS_BAD)/channels.log
	@grep -q "^channels: FAIL u_bank0 to u_bank1 is 13.800 um" $(CHANNELS_BAD)/channels.log \
	  || { echo "channels-fails: the check failed for another reason"; exit 1; }
	@echo "channels-fails: the 13.8 um channel was rejected, as expected"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

CLOCK_BUILD := $(CHECKS_BUILD)/clock_tree/$(CHECKS_SOURCE)
CLOCK_RUNS  := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CLOCK_BUILD)/$(mode).$(corner).log))
CLOCK_INPUTS := scripts/clock_tree.tcl $(filter-out scripts/flat_timing.tcl,$(FLAT_INPUTS))

$(CLOCK_BUILD)/%.log: $(CLOCK_INPUTS)
	@mkdir -p $(@D)
	@echo "clock_tree.tcl $*"
	@MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
	  FLAT_NETLISTS="$(CHECKS_NETLISTS)" FLAT_PARASITICS="$(CHECKS_PARASITICS)" \
	  FLAT_SEQUENTIAL_LIBERTY=$(CHECKS_LIBERTY) \
	  $(CHECKS_STA) scripts/clock_tree.tcl > $@ 2>&1 || true

clock-tree: $(CLOCK_RUNS)
	@grep -h "^clock_tree: .* \(sinks\|skew\|slew\|PASS\|FAIL\)" $^
	@for log in $^; do \
	  grep -q "^clock_tree: .* PASS$$" $$log || { echo "clock-tree: FAIL, see $$log"; exit 1; }; \
	done
	@echo "clock-tree: PASS, $(CHECKS_SOURCE) netlists"

# A copy of the top netlist with every clock pin back on the clk port net
# has no tree and must fail.
CLOCK_BAD := $(CHECKS_BUILD)/clock_tree/bad

clock-tree-fails: $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_BAD)
	sed 's/\.CLK([^)]*)/.CLK(clk)/' $(call checks_netlist,probe_engine) > $(CLOCK_BAD)/probe_engine.v
	@if MODE=func CORNER=SS FLAT_SEQUENTIAL_LIBERTY=$(CHECKS_LIBERTY) \
	    FLAT_NETLISTS="$(filter-out $(call checks_netlist,probe_engine),$(CHECKS_NETLISTS)) $(CLOCK_BAD)/probe_engine.v" \
	    $(CHECKS_STA) scripts/clock_tree.tcl > $(CLOCK_BAD)/clock_tree.log 2>&1; then \
	  echo "clock-tree-fails: the netlist without a tree passed"; exit 1; \
	fi
	@grep "^clock_tree: .* FAIL" $(CLOCK_BAD)/clock_tree.log
	@grep -q "^clock_tree: func SS FAIL no clock tree in probe_engine" $(CLOCK_BAD)/clock_tree.log \
	  || { echo "clock-tree-fails: the check failed for another reason"; exit 1; }
	@echo "clock-tree-fails: the netlist without a tree was rejected, as expected"

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

include tests/scan/scan.mk
