# -----------------------------------------------------------------------------
# probe_engine.toml : top-level sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/probe_engine.limits.toml"
design  = "designs/probe_engine.json"
patience = 4

[files]
synth = "build/probe_engine/synth.v"
odb   = "build/probe_engine/final.odb"
gds   = "build/probe_engine/final.gds"


# -----------------------------------------------------------------------------
# Modes and the ports that the specification leaves to the project
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/probe_engine/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/probe_engine/scan_shift.sdc"]

# reg_phase comes from the chip's clock controller beside the north edge.
[[timing.port]]
name      = "reg_phase"
modes     = ["func"]
input_ns  = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# Scan and test ports, and every port in shift mode
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "probe_batcher"
lef  = "build/probe_batcher/views/probe_batcher.lef"
gds  = "build/probe_batcher/final.gds"
lib  = { slow = "build/probe_batcher/views/probe_batcher_SS.lib", typical = "build/probe_batcher/views/probe_batcher_TT.lib", fast = "build/probe_batcher/views/probe_batcher_FF.lib" }

[[macro]]
name = "probe_bank"
lef  = "build/probe_bank/views/probe_bank.lef"
gds  = "build/probe_bank/final.gds"
lib  = { slow = "build/probe_bank/views/probe_bank_SS.lib", typical = "build/probe_bank/views/probe_bank_TT.lib", fast = "build/probe_bank/views/probe_bank_FF.lib" }

[power]
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_sync.first_stage"]
modes  = ["func"]
reason = "core reset, asynchronous at the pin, enters the two-flop core synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_clock_reset.u_register_sync.first_stage"]
modes  = ["func"]
reason = "register reset, asynchronous at the pin, enters the two-flop register synchronizer on reg_clk"
