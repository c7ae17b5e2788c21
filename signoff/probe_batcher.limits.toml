# -----------------------------------------------------------------------------
# probe_batcher.limits.toml : batcher partition limits
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]
