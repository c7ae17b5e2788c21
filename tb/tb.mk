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

# -----------------------------------------------------------------------------
# Routed netlists
# -----------------------------------------------------------------------------

# The latency run on the final netlists of the top and its partitions, with
# the kit's cell models and the project's macro models.
TB_NETLIST_BUILD   ?= build/tb_netlist
TB_NETLIST_JOBS    ?= 2
TB_NETLIST_LEVELS  := probe_engine probe_bank probe_batcher
TB_NETLIST_RUNS    := latency
TB_KIT_VERILOG     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_KIT_MODELS      := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                        SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,$(TB_KIT_VERILOG)/asap7sc7p5t_$(group).v)

TB_NETLIST_SOURCES := model/macros/fakeram_256x128.sv \
                      model/macros/fakeregfile_128x64.sv \
                      model/macros/fakeregfile_64x64.sv \
                      $(TB_NETLIST_BUILD)/cells.v \
                      $(TB_NETLIST_LEVELS:%=$(TB_NETLIST_BUILD)/netlists/%.v) \
                      model/pe_model_pkg.sv \
                      tb/probe_engine_tb.sv

TB_NETLIST_BINARY  := $(TB_NETLIST_BUILD)/obj/Vprobe_engine_tb

# The kit models only its RVT cells, so the LVT and SLVT cells are the same
# modules under their own names. The clock tree has no delay in simulation,
# so a flop on a deeper branch would take its neighbour's new value. Every
# flop output of this run-time copy changes 10 ps after the edge to avoid
# that race. The models' time unit is 1 ns.
$(TB_NETLIST_BUILD)/cells.v: $(TB_KIT_MODELS)
	@mkdir -p $(@D)
	@sed -E '/^module (SDF|DFF)/,/^endmodule/ s/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' $^ > $(@D)/cells_rvt.v
	@cp $(@D)/cells_rvt.v $@
	@for flavor in L SL; do \
	  awk '/^module /,/^endmodule/' $(@D)/cells_rvt.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" >> $@; \
	done
	@flops=$$(grep -cE '^module (SDF|DFF)' $@); delayed=$$(grep -c 'buf #0.01 (' $@); \
	  test "$$flops" -gt 0 -a "$$flops" = "$$delayed" \
	  || { echo "tb: $$delayed of $$flops flop models in $@ got the output delay"; rm -f $@; exit 1; }

# Filler and tap cells have no ports and are left out.
TB_NETLIST_FILTER  := grep -v -E '^ *(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL) [^ ]+ \(\);$$'

$(TB_NETLIST_BUILD)/netlists/%.v: build/%/final.odb
	@mkdir -p $(@D)
	@test -s build/$*/final.v || { echo "tb: no netlist build/$*/final.v"; exit 1; }
	$(TB_NETLIST_FILTER) build/$*/final.v > $@

$(TB_NETLIST_BINARY): $(TB_NETLIST_SOURCES)
	@mkdir -p $(TB_NETLIST_BUILD)
	verilator --binary --timing -Wno-fatal -j $(TB_NETLIST_JOBS) --top-module probe_engine_tb \
	  --timescale 1ns/1ps -Mdir $(TB_NETLIST_BUILD)/obj $(TB_NETLIST_SOURCES) > $(TB_NETLIST_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TB_NETLIST_BUILD)/build.log; false)

.PHONY: $(addprefix sim-netlist-,$(TB_NETLIST_RUNS))

# A run that fails keeps its log under the name .failed.log.
$(TB_NETLIST_BUILD)/runs/%.log: $(TB_NETLIST_BINARY)
	@mkdir -p $(@D)
	@$(TB_NETLIST_BINARY) +test=$* +seed=$(or $(SEED),1) +period_ns=$(TB_PERIOD_NS) > $(@D)/$*.failed.log 2>&1; \
	  grep -v '^- ' $(@D)/$*.failed.log | grep -E '^(FIGURE|BENCH)' | sed 's/^/netlist $*: /'; \
	  test "$$(grep -v '^- ' $(@D)/$*.failed.log | tail -1)" = "BENCH PASS"
	@mv $(@D)/$*.failed.log $@

$(addprefix sim-netlist-,$(TB_NETLIST_RUNS)): sim-netlist-%: $(TB_NETLIST_BUILD)/runs/%.log
