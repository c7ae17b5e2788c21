# -----------------------------------------------------------------------------
# probe_bank.toml : bank partition sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/probe_bank.limits.toml"
design  = "designs/probe_bank.json"

[files]
synth = "build/probe_bank/synth.v"
odb   = "build/probe_bank/final.odb"
gds   = "build/probe_bank/final.gds"


# -----------------------------------------------------------------------------
# Modes and partition port budgets
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/probe_bank/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/probe_bank/scan_shift.sdc"]

# Registered on both sides of the boundary: 500 ps outside, 382 ps inside.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# Macros of the rest of the engine, for the top-level testbench
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The chains are stitched by location after placement, so the functional
# comparison holds the shift enable low and leaves the scan outputs out.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# The partition holds no clock gate, and the port stays so that every level
# carries the same test pins.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no clock gate in the partition reads the test mode"
