# -----------------------------------------------------------------------------
# xcheck.mk : four-state reset check in Icarus Verilog
# -----------------------------------------------------------------------------

# Included from the project root, or run there with make -f.

XCHECK_BUILD   ?= build/xcheck
XCHECK_MODELS  := tests/xcheck/ICGx1_ASAP7_75t_R.sv \
                  model/macros/fakeram_256x128.sv \
                  model/macros/fakeregfile_128x64.sv \
                  model/macros/fakeregfile_64x64.sv
XCHECK_BENCH   := tests/xcheck/xcheck_tb.sv
XCHECK_RTL     := $(wildcard rtl/*.sv)

# Icarus prints one "sorry" line for every constant select in an always_comb
# or always_ff. The process is then woken by the whole vector, which only
# costs time, so these lines are kept out of the build output.
XCHECK_NOTICE  := sorry: constant selects in always_\* processes

.PHONY: xcheck xcheck-fails

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

$(XCHECK_BUILD)/run/xcheck.vvp: $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	iverilog -g2012 -s xcheck_tb -o $@ $^ > $(@D)/iverilog.log 2>&1 \
	  || (grep -v "$(XCHECK_NOTICE)" $(@D)/iverilog.log | tail -40; rm -f $@; false)

# the run passes only when its last line is XCHECK PASS
xcheck: $(XCHECK_BUILD)/run/xcheck.vvp
	@vvp -n $< > $(XCHECK_BUILD)/run/xcheck.log 2>&1; \
	  grep '^XCHECK' $(XCHECK_BUILD)/run/xcheck.log; \
	  test "$$(tail -1 $(XCHECK_BUILD)/run/xcheck.log)" = "XCHECK PASS"

# -----------------------------------------------------------------------------
# Failure demonstration
# -----------------------------------------------------------------------------

# The copy of the RTL loses the reset of result_valid. The target passes only
# when the mutation is in place and the run ends with XCHECK FAIL, so a build
# error or a crash never counts as a detection.
XCHECK_BAD     := $(XCHECK_BUILD)/bad

xcheck-fails: $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH)
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl
	cp $(XCHECK_RTL) $(XCHECK_BAD)/rtl/
	sed -i 's/^\( *\)result_valid <= 1.b0;/\1result_valid <= result_valid;/' $(XCHECK_BAD)/rtl/engine_retire.sv
	test "$$(grep -c 'result_valid <= result_valid;' $(XCHECK_BAD)/rtl/engine_retire.sv)" = 1
	iverilog -g2012 -s xcheck_tb -o $(XCHECK_BAD)/xcheck.vvp $(XCHECK_MODELS) \
	  $(addprefix $(XCHECK_BAD)/,$(XCHECK_RTL)) $(XCHECK_BENCH) > $(XCHECK_BAD)/iverilog.log 2>&1 \
	  || (grep -v "$(XCHECK_NOTICE)" $(XCHECK_BAD)/iverilog.log | tail -40; false)
	@vvp -n $(XCHECK_BAD)/xcheck.vvp > $(XCHECK_BAD)/xcheck.log 2>&1; \
	  grep '^XCHECK' $(XCHECK_BAD)/xcheck.log; \
	  ! grep -q '^XCHECK PASS' $(XCHECK_BAD)/xcheck.log \
	  && tail -1 $(XCHECK_BAD)/xcheck.log | grep -q '^XCHECK FAIL'
