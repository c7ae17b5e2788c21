# -----------------------------------------------------------------------------
# probe_bank.limits.toml : bank partition limits
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 7000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128    = 4.0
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
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# -----------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 187.488 x 127.440 um
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 23880
max    = 23900
