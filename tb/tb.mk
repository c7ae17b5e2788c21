# -----------------------------------------------------------------------------
# tb.mk : build and run the top-level testbench
# -----------------------------------------------------------------------------

# Included from the project root. The clock gate cell in rtl/pe_clock_gate.sv
# takes its model from the installed kit, which is read in place.

TB_BUILD       ?= build/tb
TB_JOBS        ?= 3
TB_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_PERIOD_NS   ?= 0.909

TB_SOURCES     := model/macros/fakeram_256x128.sv \
                  model/macros/fakeregfile_128x64.sv \
                  model/macros/fakeregfile_64x64.sv \
                  $(wildcard rtl/*.sv) \
                  model/pe_model_pkg.sv \
                  tb/probe_engine_tb.sv

TB_RUNS        := workload latency fills interleave backlog core_reset \
                  reg_reset reset_min window registers drain fetch_port

TB_BINARY      := $(TB_BUILD)/obj/Vprobe_engine_tb

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

$(TB_BINARY): $(TB_SOURCES) $(TB_CELL_MODELS)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -j $(TB_JOBS) --top-module probe_engine_tb \
	  --timescale 1ns/1ps -Mdir $(TB_BUILD)/obj $(TB_CELL_MODELS) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/build.log; false)

$(TB_CELL_MODELS):
	@echo "No model of ICGx1_ASAP7_75t_R at $@; set TB_CELL_MODELS to one." >&2
	@false

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: sim $(addprefix sim-,$(TB_RUNS))

sim: $(addprefix sim-,$(TB_RUNS))

# a run passes only when its last line is BENCH PASS
$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/runs
	@$(TB_BINARY) +test=$* +seed=$(or $(SEED),1) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/runs/$*.log 2>&1; \
	  grep -v '^- ' $(TB_BUILD)/runs/$*.log | grep -E '^(FIGURE|BENCH)' | sed 's/^/$*: /'; \
	  test "$$(grep -v '^- ' $(TB_BUILD)/runs/$*.log | tail -1)" = "BENCH PASS"
