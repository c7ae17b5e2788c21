# -----------------------------------------------------------------------------
# scan.mk : scan shift simulation of each level in Icarus Verilog
# -----------------------------------------------------------------------------

# Included by scripts/checks.mk, which gives checks_netlist and CHECKS_SOURCE.

SCAN_BUILD   := $(CHECKS_BUILD)/scan/$(CHECKS_SOURCE)
SCAN_CELLS   := $(CHECKS_BUILD)/scan/cells
SCAN_LEVELS  := probe_bank probe_batcher probe_engine
SCAN_BENCH   := tests/scan/scan_tb.sv
SCAN_MACROS  := $(CHECKS_MACROS:%=model/macros/%.sv)

SCAN_CHAINS_probe_bank      := 2
SCAN_CHAINS_probe_batcher   := 2
SCAN_CHAINS_probe_engine    := 12
SCAN_NETLISTS_probe_bank    := $(call checks_netlist,probe_bank)
SCAN_NETLISTS_probe_batcher := $(call checks_netlist,probe_batcher)
SCAN_NETLISTS_probe_engine  := $(CHECKS_NETLISTS)

# Scan flops of a level, the four banks of the top counted four times
scan_flops = grep -c '^ *SDFH' $(1)
SCAN_FLOPS_probe_bank    = $$($(call scan_flops,$(SCAN_NETLISTS_probe_bank)))
SCAN_FLOPS_probe_batcher = $$($(call scan_flops,$(SCAN_NETLISTS_probe_batcher)))
SCAN_FLOPS_probe_engine  = $$(( $$($(call scan_flops,$(call checks_netlist,probe_engine))) \
                             + 4 * $(SCAN_FLOPS_probe_bank) + $(SCAN_FLOPS_probe_batcher) ))

.PHONY: scan-shift scan-shift-fails

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Logic cells come from the typical Liberty of every flavor. The scan flop,
# clock gate and tap have own models, copied here under each flavor's name.
SCAN_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY   := $(foreach flavor,LVT RVT SLVT,$(foreach group,AO_$(flavor)_TT_nldm_211120 \
                    INVBUF_$(flavor)_TT_nldm_220122 OA_$(flavor)_TT_nldm_211120 \
                    SIMPLE_$(flavor)_TT_nldm_211120,$(SCAN_NLDM)/asap7sc7p5t_$(group).lib.gz))
SCAN_FLOP_CELLS := $(foreach drive,1 2 3 4,$(foreach flavor,L R SL,SDFHx$(drive)_ASAP7_75t_$(flavor)))
SCAN_TAP_CELLS  := $(foreach flavor,L R SL,TAPCELL_ASAP7_75t_$(flavor))
SCAN_MODELS     := $(SCAN_CELLS)/logic_cells.v tests/scan/ICGx1_ASAP7_75t_R.sv \
                   $(SCAN_FLOP_CELLS:%=$(SCAN_CELLS)/%.sv) $(SCAN_TAP_CELLS:%=$(SCAN_CELLS)/%.sv)

$(SCAN_CELLS)/logic_cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach library,$^,read_liberty $(library);) write_verilog -noattr $@"

$(SCAN_CELLS)/SDFH%.sv: tests/scan/SDFHx1_ASAP7_75t_L.sv
	@mkdir -p $(@D)
	sed 's/SDFHx1_ASAP7_75t_L/SDFH$*/g' $< > $@

$(SCAN_CELLS)/TAPCELL%.sv: tests/scan/TAPCELL_ASAP7_75t_L.sv
	@mkdir -p $(@D)
	sed 's/TAPCELL_ASAP7_75t_L/TAPCELL$*/g' $< > $@

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# One run a level. The log records the verdict and never stops make, so that
# every level is reported. The last SCAN line must read SCAN PASS.
define scan_level
$(SCAN_BUILD)/$(1).log: $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_MACROS) $(SCAN_NETLISTS_$(1))
	@mkdir -p $$(@D)
	@echo "scan shift $(1)"
	@iverilog -g2012 -s scan_tb -DSCAN_TOP=$(1) -Pscan_tb.CHAINS=$(SCAN_CHAINS_$(1)) \
	  -o $(SCAN_BUILD)/$(1).vvp $$^ > $(SCAN_BUILD)/$(1).iverilog.log 2>&1 \
	  && vvp -n $(SCAN_BUILD)/$(1).vvp +flops=$$(SCAN_FLOPS_$(1)) > $$@ 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/$(1).iverilog.log; echo "SCAN FAIL the simulation did not run" >> $$@; }; true
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

scan-shift: $(SCAN_LEVELS:%=$(SCAN_BUILD)/%.log)
	@for log in $^; do \
	  echo "$$log:"; grep "^SCAN" $$log | sed 's/^/  /'; \
	done
	@for log in $^; do \
	  test "$$(grep '^SCAN' $$log | tail -n 1)" = "SCAN PASS" || { echo "scan-shift: FAIL, see $$log"; exit 1; }; \
	done
	@echo "scan-shift: PASS, every chain of every level"

# -----------------------------------------------------------------------------
# Failure demonstration
# -----------------------------------------------------------------------------

# A copy of the bank netlist with every scan input tied low must fail: no bit
# can then pass any chain.
SCAN_BAD := $(CHECKS_BUILD)/scan/bad

scan-shift-fails: $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_MACROS) $(SCAN_NETLISTS_probe_bank)
	@mkdir -p $(SCAN_BAD)
	sed "s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_NETLISTS_probe_bank) > $(SCAN_BAD)/probe_bank.v
	@! cmp -s $(SCAN_NETLISTS_probe_bank) $(SCAN_BAD)/probe_bank.v
	iverilog -g2012 -s scan_tb -DSCAN_TOP=probe_bank -Pscan_tb.CHAINS=2 -o $(SCAN_BAD)/probe_bank.vvp \
	  $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_MACROS) $(SCAN_BAD)/probe_bank.v > $(SCAN_BAD)/iverilog.log 2>&1 \
	  || { tail -n 20 $(SCAN_BAD)/iverilog.log; exit 1; }
	@vvp -n $(SCAN_BAD)/probe_bank.vvp +flops=$$($(call scan_flops,$(SCAN_BAD)/probe_bank.v)) > $(SCAN_BAD)/scan.log 2>&1; \
	  grep "^SCAN" $(SCAN_BAD)/scan.log; \
	  grep "^SCAN" $(SCAN_BAD)/scan.log | tail -n 1 | grep -q "^SCAN FAIL" \
	  && grep -q "^SCAN chain 0: no bit reached scan_out" $(SCAN_BAD)/scan.log \
	  || { echo "scan-shift-fails: the bad netlist was not caught"; exit 1; }
	@echo "scan-shift-fails: the tied scan inputs were rejected, as expected"
