# ============================================================================
# flow.mk : partition flow from RTL to GDS and views
# ============================================================================

FLOW_LEVELS   := probe_bank probe_batcher
FLOW_CORES    ?= 4
FLOW_CORNERS  := SS TT FF
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
FLOW_OPENROAD  = openroad -no_init -no_splash -exit -threads $(FLOW_CORES)
FLOW_COMMON   := flow/common/procs.tcl

# The batcher takes eight threads beside the bank's four. The top's stages
# start once both partitions are routed, so they run alone, on twelve
# threads. Results repeat only at a fixed count.
FLOW_CORES_probe_batcher := 8
FLOW_CORES_probe_engine  := 12

# One openroad script of a level, logged under build/LEVEL/logs
define flow_run
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@LEVEL=$(1) $(3) openroad -no_init -no_splash -exit -threads $(or $(FLOW_CORES_$(1)),$(FLOW_CORES)) \
	  $(2) > build/$(1)/logs/$(4).log 2>&1 \
	  || { tail -n 40 build/$(1)/logs/$(4).log; exit 1; }
endef

FLOW_STAGES := synth.v 2_floorplan.odb 3_macros.odb 4_pins.odb 5_pdn.odb 6_scan.odb 7_global.odb 8_place.odb \
               9_stitch.odb 10_cts.odb 11_grt.odb 12_route.odb 13_eco.odb 13_trim.odb 13_pad.odb
.SECONDARY: $(foreach level,$(FLOW_LEVELS) probe_engine,$(FLOW_STAGES:%=build/$(level)/%))

.PHONY: flow-synth flow-place flow-route flow-gds flow-views flow-early flow-all ci-flow \
        check-floorplan check-floorplan-fails vt-share

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

FLOW_RTL_probe_bank    := rtl/probe_bank.sv $(wildcard rtl/bank_*.sv) $(wildcard rtl/pe_*.sv)
FLOW_RTL_probe_batcher := rtl/probe_batcher.sv $(wildcard rtl/batcher_*.sv) $(wildcard rtl/pe_*.sv)

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS
# unless it comes from the command line. ORFS does not notice a changed
# file list, so its work area is cleared first.
define flow_synthesis
build/$(1)/synth.v: flow/$(1)/config.mk flow/$(1)/func.sdc $(FLOW_RTL_$(1))
	@mkdir -p build/$(1)/logs
	@echo "$(1): synthesis"
	@rm -rf build/$(1)/orfs
	@$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$$(CURDIR)/build/$(1)/orfs \
	  NUM_CORES=$$(FLOW_CORES) \
	  DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
	  synth > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 build/$(1)/logs/1_synth.log; exit 1; }
	@cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	@grep -E "Chip area|cells$$$$" build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt | tail -n 2
	@LEVEL=$(1) DESIGN=$$@ VT_SHARE_ENFORCE=0 $$(FLOW_OPENROAD) scripts/vt_share.tcl | grep vt_share
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_synthesis,$(level))))

flow-synth: $(FLOW_LEVELS:%=build/%/synth.v)

# ----------------------------------------------------------------------------
# Floorplan to placement
# ----------------------------------------------------------------------------

build/%/2_floorplan.odb: build/%/synth.v flow/common/floorplan.tcl flow/%/settings.tcl flow/%/func.sdc $(FLOW_COMMON)
	$(call flow_run,$*,flow/common/floorplan.tcl,,2_floorplan)

build/%/3_macros.odb: build/%/2_floorplan.odb flow/common/macros.tcl flow/%/macros.tcl
	$(call flow_run,$*,flow/common/macros.tcl,,3_macros)

build/%/4_pins.odb: build/%/3_macros.odb flow/common/pins.tcl
	$(call flow_run,$*,flow/common/pins.tcl,,4_pins)

build/%/5_pdn.odb: build/%/4_pins.odb flow/common/pdn.tcl
	$(call flow_run,$*,flow/common/pdn.tcl,,5_pdn)

build/%/6_scan.odb: build/%/5_pdn.odb flow/common/scan.tcl
	$(call flow_run,$*,flow/common/scan.tcl,,6_scan)

build/%/7_global.odb: build/%/6_scan.odb flow/common/global.tcl
	$(call flow_run,$*,flow/common/global.tcl,,7_global)

build/%/8_place.odb: build/%/7_global.odb flow/common/place.tcl
	$(call flow_run,$*,flow/common/place.tcl,,8_place)

# save_image draws without a display.
build/%/reports/8_place_timing.rpt: build/%/8_place.odb flow/common/report.tcl
	@mkdir -p build/$*/reports/runtime && chmod 700 build/$*/reports/runtime
	$(call flow_run,$*,flow/common/report.tcl,STAGE=8_place QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=build/$*/reports/runtime,8_place_report)

flow-place: $(FLOW_LEVELS:%=build/%/reports/8_place_timing.rpt)

# ----------------------------------------------------------------------------
# Scan stitching to GDS
# ----------------------------------------------------------------------------

FLOW_ROUTE_TCL := flow/common/procs.tcl flow/%/settings.tcl flow/%/func.sdc

build/%/9_stitch.odb: build/%/8_place.odb flow/common/stitch.tcl
	$(call flow_run,$*,flow/common/stitch.tcl,,9_stitch)

build/%/10_cts.odb: build/%/9_stitch.odb flow/common/cts.tcl flow/common/hold.tcl $(FLOW_ROUTE_TCL)
	$(call flow_run,$*,flow/common/cts.tcl,,10_cts)
	$(call flow_run,$*,flow/common/hold.tcl,,10_hold)

build/%/11_grt.odb: build/%/10_cts.odb flow/common/grt.tcl flow/common/clock_fixes.tcl $(FLOW_ROUTE_TCL)
	$(call flow_run,$*,flow/common/grt.tcl,,11_grt)

build/%/12_route.odb: build/%/11_grt.odb flow/common/route.tcl
	$(call flow_run,$*,flow/common/route.tcl,,12_route)

# The last timing misses are repaired on the routed database. Without a
# miss the stage writes it unchanged.
build/%/13_eco.odb: build/%/12_route.odb flow/common/eco.tcl flow/common/clock_fixes.tcl $(FLOW_ROUTE_TCL)
	$(call flow_run,$*,flow/common/eco.tcl,,13_eco)

# The last hold misses get their cells' threshold flavours trimmed, timed
# one corner a session as sign-off times them. Only masters change.
build/%/13_trim.odb: build/%/13_eco.odb flow/common/trim.tcl flow/common/trim_session.tcl
	$(call flow_run,$*,flow/common/trim.tcl,,13_trim)

# The last flop-input hold misses at FF get pads of their own, where the
# level sets a pad margin. Without one the trimmed database passes on.
build/%/13_pad.odb: build/%/13_trim.odb flow/common/pad.tcl
	$(call flow_run,$*,flow/common/pad.tcl,,13_pad)

build/%/final.odb: build/%/13_pad.odb flow/common/finish.tcl
	$(call flow_run,$*,flow/common/finish.tcl,,14_finish)

# KLayout streams the DEF with the platform's layer map and the cells'
# layouts. The run-time technology file names its LEFs relative to the
# DEF's folder, or the vias are lost. The macros have no layout.
FLOW_KIT      = $(FLOW_HOME)/platforms/asap7
FLOW_GDS_LEFS = $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
FLOW_GDS_CELLS = $(foreach flavor,L R SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The top merges the partitions' layouts in place of their abstracts.
FLOW_GDS_BLOCKS_probe_engine := probe_bank probe_batcher
build/probe_engine/final.gds: $(FLOW_GDS_BLOCKS_probe_engine:%=build/%/final.gds) \
                              $(foreach block,$(FLOW_GDS_BLOCKS_probe_engine),build/$(block)/views/$(block).lef)

build/%/final.gds: build/%/final.odb
	@echo "$*: GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_KIT)/KLayout/asap7.lyt --output build/$*/klayout.lyt \
	  --lef-files $(FLOW_GDS_LEFS) $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/$*/settings.tcl \
	    | tr ' ' '\n' | sed 's|^|$(FLOW_KIT)/lef/|; s|$$|.lef|') \
	    $(foreach block,$(FLOW_GDS_BLOCKS_$*),$(CURDIR)/build/$(block)/views/$(block).lef) \
	  --reference-dir build/$*
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(FLOW_GDS_CELLS) $(foreach block,$(FLOW_GDS_BLOCKS_$*),$(CURDIR)/build/$(block)/final.gds)" \
	  -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$*/logs/15_gds.log 2>&1 \
	  || { tail -n 20 build/$*/logs/15_gds.log; exit 1; }
	@grep -E "WARNING|ERROR" build/$*/logs/15_gds.log | sort | uniq -c | head -n 5

flow-route: $(FLOW_LEVELS:%=build/%/final.odb)

flow-gds: $(FLOW_LEVELS:%=build/%/final.gds)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# One session a corner, so each model carries only its own corner.
define flow_views
build/$(1)/views/$(1).lef: build/$(1)/final.odb flow/common/abstract.tcl
	$$(call flow_run,$(1),flow/common/abstract.tcl,,views_lef)

build/$(1)/views/$(1)_%.lib: build/$(1)/final.odb flow/common/timing_model.tcl flow/$(1)/func.sdc
	$$(call flow_run,$(1),flow/common/timing_model.tcl,CORNER=$$*,views_$$*)

flow-views: build/$(1)/views/$(1).lef $(FLOW_CORNERS:%=build/$(1)/views/$(1)_%.lib)
endef
$(foreach level,$(FLOW_LEVELS) probe_engine,$(eval $(call flow_views,$(level))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOW_CHECK_STAGE ?= 8_place

# SLVT share of each level at a stage, against the 28% cap
VT_STAGE  ?= 8_place
VT_LEVELS ?= $(FLOW_LEVELS)

vt-share: $(foreach level,$(VT_LEVELS),build/$(level)/$(VT_STAGE).odb)
	@for level in $(VT_LEVELS); do \
	  LEVEL=$$level DESIGN=build/$$level/$(VT_STAGE).odb $(FLOW_OPENROAD) scripts/vt_share.tcl \
	    | grep vt_share; test $${PIPESTATUS[0]} = 0 || exit 1; \
	done

# Floorplan and scan targets of each legalized level
check-floorplan: $(FLOW_LEVELS:%=build/%/$(FLOW_CHECK_STAGE).odb)
	@for level in $(FLOW_LEVELS); do \
	  LEVEL=$$level DATABASE=build/$$level/$(FLOW_CHECK_STAGE).odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	    | grep check_floorplan || exit 1; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-fails

# The checker must reject a copy of the bank settings that moves the result
# pins to the north edge.
check-floorplan-fails: build/probe_bank/$(FLOW_CHECK_STAGE).odb
	@mkdir -p build/probe_bank/checks
	@sed 's/{south 0.62 0.98 {result_valid/{north 0.62 0.98 {result_valid/' flow/probe_bank/settings.tcl \
	  > build/probe_bank/checks/wrong_side_settings.tcl
	@! cmp -s flow/probe_bank/settings.tcl build/probe_bank/checks/wrong_side_settings.tcl \
	  || { echo "check-floorplan-fails: the bad copy equals the settings"; exit 1; }
	@if LEVEL=probe_bank DATABASE=build/probe_bank/$(FLOW_CHECK_STAGE).odb \
	    SETTINGS=build/probe_bank/checks/wrong_side_settings.tcl \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > build/probe_bank/checks/wrong_side.log 2>&1; then \
	  echo "check-floorplan-fails: the wrong pin side passed"; exit 1; \
	fi
	@grep -q "FAIL pin result_valid is not on the north edge" build/probe_bank/checks/wrong_side.log \
	  || { echo "check-floorplan-fails: the check failed for another reason"; tail -n 20 build/probe_bank/checks/wrong_side.log; exit 1; }
	@grep -m 3 "check_floorplan: FAIL" build/probe_bank/checks/wrong_side.log
	@echo "check-floorplan-fails: the wrong pin side was rejected, as expected"

# Constraints, macros and supplies of a global placement
build/%/checks/7_global.pass: build/%/7_global.odb flow/common/checks.tcl flow/%/func.sdc flow/%/scan_shift.sdc
	@mkdir -p build/$*/checks
	$(call flow_run,$*,flow/common/checks.tcl,DATABASE=build/$*/7_global.odb MODE=func,checks_func)
	$(call flow_run,$*,flow/common/checks.tcl,DATABASE=build/$*/7_global.odb MODE=scan_shift,checks_scan_shift)
	@grep -h "checks: PASS" build/$*/logs/checks_func.log build/$*/logs/checks_scan_shift.log | tee $@

# Bank through synthesis, floorplan and global placement
ci-flow: build/probe_bank/checks/7_global.pass

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

flow-early: $(FLOW_LEVELS:%=build/%/8_place.odb)
	@for level in $(FLOW_LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/8_place.odb --out build/$$level/early || exit 1; \
	done

flow-all: flow-place flow-gds flow-views vt-share check-floorplan flow-early

place: flow-place
