# -----------------------------------------------------------------------------
# probe_engine.limits.toml : top-level limits of the probe engine
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# reg_clk equals clk during shift and may not be defined there
[[timing.clock]]
name           = "reg_clk"
modes          = ["scan_shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]
optional       = true

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# West edge, flash-side fabric
[[timing.port]]
name      = "probe_*"
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "fetch_*"
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "bucket_*"
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# East edge, host DMA across the die
[[timing.port]]
name      = "result_*"
modes     = ["func"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# North edge, AXI4-Lite on the register clock
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# -----------------------------------------------------------------------------
# Throughput and lookup latency, from the testbench
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_probe_rate_pct"
min    = 99

[[goal]]
figure = "bench_result_rate_pct"
min    = 99

[[goal]]
figure = "bench_lookup_latency_bank0"
max    = 10

[[goal]]
figure = "bench_lookup_latency_bank1"
max    = 10

[[goal]]
figure = "bench_lookup_latency_bank2"
max    = 10

[[goal]]
figure = "bench_lookup_latency_bank3"
max    = 10

[[goal]]
figure = "lookup_latency_bank1_minus_bank0"
value  = "bench_lookup_latency_bank1 - bench_lookup_latency_bank0"
min    = 0
max    = 0

[[goal]]
figure = "lookup_latency_bank2_minus_bank0"
value  = "bench_lookup_latency_bank2 - bench_lookup_latency_bank0"
min    = 0
max    = 0

[[goal]]
figure = "lookup_latency_bank3_minus_bank0"
value  = "bench_lookup_latency_bank3 - bench_lookup_latency_bank0"
min    = 0
max    = 0

# -----------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 493.938 x 302.940 um
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 149600
max    = 149670
