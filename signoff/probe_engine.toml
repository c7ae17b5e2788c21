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

# The chains are stitched by location after placement, so the functional
# comparison holds the shift enable low and leaves the scan outputs out.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# The slave answers every access with OKAY (Probe Engine Interface,
# section 2.6).
[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "the register slave has no error response; both responses are always OKAY"

# Registers are 32-bit words; the interface ignores address bits [1:0]
# (Probe Engine Interface, section 2.6).
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words, and the interface ignores address bits [1:0]"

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

# Bump feed points on the M9 straps, printed by scripts/power_sources.tcl
# from the top's power grid (5_pdn). The bump plan is in the specification.
# VDD: 84 bumps in 12 columns, 252 feed points
sources.VDD = [
  ["M9", 15.880, 2.000], ["M9", 15.880, 8.000], ["M9", 15.880, 14.000],
  ["M9", 15.880, 45.200], ["M9", 15.880, 51.200], ["M9", 15.880, 57.200],
  ["M9", 15.880, 88.400], ["M9", 15.880, 94.400], ["M9", 15.880, 100.400],
  ["M9", 15.880, 131.600], ["M9", 15.880, 137.600], ["M9", 15.880, 143.600],
  ["M9", 15.880, 174.800], ["M9", 15.880, 180.800], ["M9", 15.880, 186.800],
  ["M9", 15.880, 218.000], ["M9", 15.880, 224.000], ["M9", 15.880, 230.000],
  ["M9", 15.880, 261.200], ["M9", 15.880, 267.200], ["M9", 15.880, 273.200],
  ["M9", 59.080, 2.000], ["M9", 59.080, 8.000], ["M9", 59.080, 14.000],
  ["M9", 59.080, 45.200], ["M9", 59.080, 51.200], ["M9", 59.080, 57.200],
  ["M9", 59.080, 88.400], ["M9", 59.080, 94.400], ["M9", 59.080, 100.400],
  ["M9", 59.080, 131.600], ["M9", 59.080, 137.600], ["M9", 59.080, 143.600],
  ["M9", 59.080, 174.800], ["M9", 59.080, 180.800], ["M9", 59.080, 186.800],
  ["M9", 59.080, 218.000], ["M9", 59.080, 224.000], ["M9", 59.080, 230.000],
  ["M9", 59.080, 261.200], ["M9", 59.080, 267.200], ["M9", 59.080, 273.200],
  ["M9", 102.280, 2.000], ["M9", 102.280, 8.000], ["M9", 102.280, 14.000],
  ["M9", 102.280, 45.200], ["M9", 102.280, 51.200], ["M9", 102.280, 57.200],
  ["M9", 102.280, 88.400], ["M9", 102.280, 94.400], ["M9", 102.280, 100.400],
  ["M9", 102.280, 131.600], ["M9", 102.280, 137.600], ["M9", 102.280, 143.600],
  ["M9", 102.280, 174.800], ["M9", 102.280, 180.800], ["M9", 102.280, 186.800],
  ["M9", 102.280, 218.000], ["M9", 102.280, 224.000], ["M9", 102.280, 230.000],
  ["M9", 102.280, 261.200], ["M9", 102.280, 267.200], ["M9", 102.280, 273.200],
  ["M9", 145.480, 2.000], ["M9", 145.480, 8.000], ["M9", 145.480, 14.000],
  ["M9", 145.480, 45.200], ["M9", 145.480, 51.200], ["M9", 145.480, 57.200],
  ["M9", 145.480, 88.400], ["M9", 145.480, 94.400], ["M9", 145.480, 100.400],
  ["M9", 145.480, 131.600], ["M9", 145.480, 137.600], ["M9", 145.480, 143.600],
  ["M9", 145.480, 174.800], ["M9", 145.480, 180.800], ["M9", 145.480, 186.800],
  ["M9", 145.480, 218.000], ["M9", 145.480, 224.000], ["M9", 145.480, 230.000],
  ["M9", 145.480, 261.200], ["M9", 145.480, 267.200], ["M9", 145.480, 273.200],
  ["M9", 188.680, 2.000], ["M9", 188.680, 8.000], ["M9", 188.680, 14.000],
  ["M9", 188.680, 45.200], ["M9", 188.680, 51.200], ["M9", 188.680, 57.200],
  ["M9", 188.680, 88.400], ["M9", 188.680, 94.400], ["M9", 188.680, 100.400],
  ["M9", 188.680, 131.600], ["M9", 188.680, 137.600], ["M9", 188.680, 143.600],
  ["M9", 188.680, 174.800], ["M9", 188.680, 180.800], ["M9", 188.680, 186.800],
  ["M9", 188.680, 218.000], ["M9", 188.680, 224.000], ["M9", 188.680, 230.000],
  ["M9", 188.680, 261.200], ["M9", 188.680, 267.200], ["M9", 188.680, 273.200],
  ["M9", 231.880, 2.000], ["M9", 231.880, 8.000], ["M9", 231.880, 14.000],
  ["M9", 231.880, 45.200], ["M9", 231.880, 51.200], ["M9", 231.880, 57.200],
  ["M9", 231.880, 88.400], ["M9", 231.880, 94.400], ["M9", 231.880, 100.400],
  ["M9", 231.880, 131.600], ["M9", 231.880, 137.600], ["M9", 231.880, 143.600],
  ["M9", 231.880, 174.800], ["M9", 231.880, 180.800], ["M9", 231.880, 186.800],
  ["M9", 231.880, 218.000], ["M9", 231.880, 224.000], ["M9", 231.880, 230.000],
  ["M9", 231.880, 261.200], ["M9", 231.880, 267.200], ["M9", 231.880, 273.200],
  ["M9", 275.080, 2.000], ["M9", 275.080, 8.000], ["M9", 275.080, 14.000],
  ["M9", 275.080, 45.200], ["M9", 275.080, 51.200], ["M9", 275.080, 57.200],
  ["M9", 275.080, 88.400], ["M9", 275.080, 94.400], ["M9", 275.080, 100.400],
  ["M9", 275.080, 131.600], ["M9", 275.080, 137.600], ["M9", 275.080, 143.600],
  ["M9", 275.080, 174.800], ["M9", 275.080, 180.800], ["M9", 275.080, 186.800],
  ["M9", 275.080, 218.000], ["M9", 275.080, 224.000], ["M9", 275.080, 230.000],
  ["M9", 275.080, 261.200], ["M9", 275.080, 267.200], ["M9", 275.080, 273.200],
  ["M9", 318.280, 2.000], ["M9", 318.280, 8.000], ["M9", 318.280, 14.000],
  ["M9", 318.280, 45.200], ["M9", 318.280, 51.200], ["M9", 318.280, 57.200],
  ["M9", 318.280, 88.400], ["M9", 318.280, 94.400], ["M9", 318.280, 100.400],
  ["M9", 318.280, 131.600], ["M9", 318.280, 137.600], ["M9", 318.280, 143.600],
  ["M9", 318.280, 174.800], ["M9", 318.280, 180.800], ["M9", 318.280, 186.800],
  ["M9", 318.280, 218.000], ["M9", 318.280, 224.000], ["M9", 318.280, 230.000],
  ["M9", 318.280, 261.200], ["M9", 318.280, 267.200], ["M9", 318.280, 273.200],
  ["M9", 361.480, 2.000], ["M9", 361.480, 8.000], ["M9", 361.480, 14.000],
  ["M9", 361.480, 45.200], ["M9", 361.480, 51.200], ["M9", 361.480, 57.200],
  ["M9", 361.480, 88.400], ["M9", 361.480, 94.400], ["M9", 361.480, 100.400],
  ["M9", 361.480, 131.600], ["M9", 361.480, 137.600], ["M9", 361.480, 143.600],
  ["M9", 361.480, 174.800], ["M9", 361.480, 180.800], ["M9", 361.480, 186.800],
  ["M9", 361.480, 218.000], ["M9", 361.480, 224.000], ["M9", 361.480, 230.000],
  ["M9", 361.480, 261.200], ["M9", 361.480, 267.200], ["M9", 361.480, 273.200],
  ["M9", 404.680, 2.000], ["M9", 404.680, 8.000], ["M9", 404.680, 14.000],
  ["M9", 404.680, 45.200], ["M9", 404.680, 51.200], ["M9", 404.680, 57.200],
  ["M9", 404.680, 88.400], ["M9", 404.680, 94.400], ["M9", 404.680, 100.400],
  ["M9", 404.680, 131.600], ["M9", 404.680, 137.600], ["M9", 404.680, 143.600],
  ["M9", 404.680, 174.800], ["M9", 404.680, 180.800], ["M9", 404.680, 186.800],
  ["M9", 404.680, 218.000], ["M9", 404.680, 224.000], ["M9", 404.680, 230.000],
  ["M9", 404.680, 261.200], ["M9", 404.680, 267.200], ["M9", 404.680, 273.200],
  ["M9", 447.880, 2.000], ["M9", 447.880, 8.000], ["M9", 447.880, 14.000],
  ["M9", 447.880, 45.200], ["M9", 447.880, 51.200], ["M9", 447.880, 57.200],
  ["M9", 447.880, 88.400], ["M9", 447.880, 94.400], ["M9", 447.880, 100.400],
  ["M9", 447.880, 131.600], ["M9", 447.880, 137.600], ["M9", 447.880, 143.600],
  ["M9", 447.880, 174.800], ["M9", 447.880, 180.800], ["M9", 447.880, 186.800],
  ["M9", 447.880, 218.000], ["M9", 447.880, 224.000], ["M9", 447.880, 230.000],
  ["M9", 447.880, 261.200], ["M9", 447.880, 267.200], ["M9", 447.880, 273.200],
  ["M9", 491.080, 2.000], ["M9", 491.080, 8.000], ["M9", 491.080, 14.000],
  ["M9", 491.080, 45.200], ["M9", 491.080, 51.200], ["M9", 491.080, 57.200],
  ["M9", 491.080, 88.400], ["M9", 491.080, 94.400], ["M9", 491.080, 100.400],
  ["M9", 491.080, 131.600], ["M9", 491.080, 137.600], ["M9", 491.080, 143.600],
  ["M9", 491.080, 174.800], ["M9", 491.080, 180.800], ["M9", 491.080, 186.800],
  ["M9", 491.080, 218.000], ["M9", 491.080, 224.000], ["M9", 491.080, 230.000],
  ["M9", 491.080, 261.200], ["M9", 491.080, 267.200], ["M9", 491.080, 273.200],
]
# VSS: 84 bumps in 12 columns, 252 feed points
sources.VSS = [
  ["M9", 26.680, 23.600], ["M9", 26.680, 29.600], ["M9", 26.680, 35.600],
  ["M9", 26.680, 66.800], ["M9", 26.680, 72.800], ["M9", 26.680, 78.800],
  ["M9", 26.680, 110.000], ["M9", 26.680, 116.000], ["M9", 26.680, 122.000],
  ["M9", 26.680, 153.200], ["M9", 26.680, 159.200], ["M9", 26.680, 165.200],
  ["M9", 26.680, 196.400], ["M9", 26.680, 202.400], ["M9", 26.680, 208.400],
  ["M9", 26.680, 239.600], ["M9", 26.680, 245.600], ["M9", 26.680, 251.600],
  ["M9", 26.680, 282.800], ["M9", 26.680, 288.800], ["M9", 26.680, 294.800],
  ["M9", 69.880, 23.600], ["M9", 69.880, 29.600], ["M9", 69.880, 35.600],
  ["M9", 69.880, 66.800], ["M9", 69.880, 72.800], ["M9", 69.880, 78.800],
  ["M9", 69.880, 110.000], ["M9", 69.880, 116.000], ["M9", 69.880, 122.000],
  ["M9", 69.880, 153.200], ["M9", 69.880, 159.200], ["M9", 69.880, 165.200],
  ["M9", 69.880, 196.400], ["M9", 69.880, 202.400], ["M9", 69.880, 208.400],
  ["M9", 69.880, 239.600], ["M9", 69.880, 245.600], ["M9", 69.880, 251.600],
  ["M9", 69.880, 282.800], ["M9", 69.880, 288.800], ["M9", 69.880, 294.800],
  ["M9", 113.080, 23.600], ["M9", 113.080, 29.600], ["M9", 113.080, 35.600],
  ["M9", 113.080, 66.800], ["M9", 113.080, 72.800], ["M9", 113.080, 78.800],
  ["M9", 113.080, 110.000], ["M9", 113.080, 116.000], ["M9", 113.080, 122.000],
  ["M9", 113.080, 153.200], ["M9", 113.080, 159.200], ["M9", 113.080, 165.200],
  ["M9", 113.080, 196.400], ["M9", 113.080, 202.400], ["M9", 113.080, 208.400],
  ["M9", 113.080, 239.600], ["M9", 113.080, 245.600], ["M9", 113.080, 251.600],
  ["M9", 113.080, 282.800], ["M9", 113.080, 288.800], ["M9", 113.080, 294.800],
  ["M9", 156.280, 23.600], ["M9", 156.280, 29.600], ["M9", 156.280, 35.600],
  ["M9", 156.280, 66.800], ["M9", 156.280, 72.800], ["M9", 156.280, 78.800],
  ["M9", 156.280, 110.000], ["M9", 156.280, 116.000], ["M9", 156.280, 122.000],
  ["M9", 156.280, 153.200], ["M9", 156.280, 159.200], ["M9", 156.280, 165.200],
  ["M9", 156.280, 196.400], ["M9", 156.280, 202.400], ["M9", 156.280, 208.400],
  ["M9", 156.280, 239.600], ["M9", 156.280, 245.600], ["M9", 156.280, 251.600],
  ["M9", 156.280, 282.800], ["M9", 156.280, 288.800], ["M9", 156.280, 294.800],
  ["M9", 199.480, 23.600], ["M9", 199.480, 29.600], ["M9", 199.480, 35.600],
  ["M9", 199.480, 66.800], ["M9", 199.480, 72.800], ["M9", 199.480, 78.800],
  ["M9", 199.480, 110.000], ["M9", 199.480, 116.000], ["M9", 199.480, 122.000],
  ["M9", 199.480, 153.200], ["M9", 199.480, 159.200], ["M9", 199.480, 165.200],
  ["M9", 199.480, 196.400], ["M9", 199.480, 202.400], ["M9", 199.480, 208.400],
  ["M9", 199.480, 239.600], ["M9", 199.480, 245.600], ["M9", 199.480, 251.600],
  ["M9", 199.480, 282.800], ["M9", 199.480, 288.800], ["M9", 199.480, 294.800],
  ["M9", 242.680, 23.600], ["M9", 242.680, 29.600], ["M9", 242.680, 35.600],
  ["M9", 242.680, 66.800], ["M9", 242.680, 72.800], ["M9", 242.680, 78.800],
  ["M9", 242.680, 110.000], ["M9", 242.680, 116.000], ["M9", 242.680, 122.000],
  ["M9", 242.680, 153.200], ["M9", 242.680, 159.200], ["M9", 242.680, 165.200],
  ["M9", 242.680, 196.400], ["M9", 242.680, 202.400], ["M9", 242.680, 208.400],
  ["M9", 242.680, 239.600], ["M9", 242.680, 245.600], ["M9", 242.680, 251.600],
  ["M9", 242.680, 282.800], ["M9", 242.680, 288.800], ["M9", 242.680, 294.800],
  ["M9", 285.880, 23.600], ["M9", 285.880, 29.600], ["M9", 285.880, 35.600],
  ["M9", 285.880, 66.800], ["M9", 285.880, 72.800], ["M9", 285.880, 78.800],
  ["M9", 285.880, 110.000], ["M9", 285.880, 116.000], ["M9", 285.880, 122.000],
  ["M9", 285.880, 153.200], ["M9", 285.880, 159.200], ["M9", 285.880, 165.200],
  ["M9", 285.880, 196.400], ["M9", 285.880, 202.400], ["M9", 285.880, 208.400],
  ["M9", 285.880, 239.600], ["M9", 285.880, 245.600], ["M9", 285.880, 251.600],
  ["M9", 285.880, 282.800], ["M9", 285.880, 288.800], ["M9", 285.880, 294.800],
  ["M9", 329.080, 23.600], ["M9", 329.080, 29.600], ["M9", 329.080, 35.600],
  ["M9", 329.080, 66.800], ["M9", 329.080, 72.800], ["M9", 329.080, 78.800],
  ["M9", 329.080, 110.000], ["M9", 329.080, 116.000], ["M9", 329.080, 122.000],
  ["M9", 329.080, 153.200], ["M9", 329.080, 159.200], ["M9", 329.080, 165.200],
  ["M9", 329.080, 196.400], ["M9", 329.080, 202.400], ["M9", 329.080, 208.400],
  ["M9", 329.080, 239.600], ["M9", 329.080, 245.600], ["M9", 329.080, 251.600],
  ["M9", 329.080, 282.800], ["M9", 329.080, 288.800], ["M9", 329.080, 294.800],
  ["M9", 372.280, 23.600], ["M9", 372.280, 29.600], ["M9", 372.280, 35.600],
  ["M9", 372.280, 66.800], ["M9", 372.280, 72.800], ["M9", 372.280, 78.800],
  ["M9", 372.280, 110.000], ["M9", 372.280, 116.000], ["M9", 372.280, 122.000],
  ["M9", 372.280, 153.200], ["M9", 372.280, 159.200], ["M9", 372.280, 165.200],
  ["M9", 372.280, 196.400], ["M9", 372.280, 202.400], ["M9", 372.280, 208.400],
  ["M9", 372.280, 239.600], ["M9", 372.280, 245.600], ["M9", 372.280, 251.600],
  ["M9", 372.280, 282.800], ["M9", 372.280, 288.800], ["M9", 372.280, 294.800],
  ["M9", 415.480, 23.600], ["M9", 415.480, 29.600], ["M9", 415.480, 35.600],
  ["M9", 415.480, 66.800], ["M9", 415.480, 72.800], ["M9", 415.480, 78.800],
  ["M9", 415.480, 110.000], ["M9", 415.480, 116.000], ["M9", 415.480, 122.000],
  ["M9", 415.480, 153.200], ["M9", 415.480, 159.200], ["M9", 415.480, 165.200],
  ["M9", 415.480, 196.400], ["M9", 415.480, 202.400], ["M9", 415.480, 208.400],
  ["M9", 415.480, 239.600], ["M9", 415.480, 245.600], ["M9", 415.480, 251.600],
  ["M9", 415.480, 282.800], ["M9", 415.480, 288.800], ["M9", 415.480, 294.800],
  ["M9", 458.680, 23.600], ["M9", 458.680, 29.600], ["M9", 458.680, 35.600],
  ["M9", 458.680, 66.800], ["M9", 458.680, 72.800], ["M9", 458.680, 78.800],
  ["M9", 458.680, 110.000], ["M9", 458.680, 116.000], ["M9", 458.680, 122.000],
  ["M9", 458.680, 153.200], ["M9", 458.680, 159.200], ["M9", 458.680, 165.200],
  ["M9", 458.680, 196.400], ["M9", 458.680, 202.400], ["M9", 458.680, 208.400],
  ["M9", 458.680, 239.600], ["M9", 458.680, 245.600], ["M9", 458.680, 251.600],
  ["M9", 458.680, 282.800], ["M9", 458.680, 288.800], ["M9", 458.680, 294.800],
  ["M9", 480.280, 23.600], ["M9", 480.280, 29.600], ["M9", 480.280, 35.600],
  ["M9", 480.280, 66.800], ["M9", 480.280, 72.800], ["M9", 480.280, 78.800],
  ["M9", 480.280, 110.000], ["M9", 480.280, 116.000], ["M9", 480.280, 122.000],
  ["M9", 480.280, 153.200], ["M9", 480.280, 159.200], ["M9", 480.280, 165.200],
  ["M9", 480.280, 196.400], ["M9", 480.280, 202.400], ["M9", 480.280, 208.400],
  ["M9", 480.280, 239.600], ["M9", 480.280, 245.600], ["M9", 480.280, 251.600],
  ["M9", 480.280, 282.800], ["M9", 480.280, 288.800], ["M9", 480.280, 294.800],
]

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

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_clock_reset.u_full_reset_sync.first_stage"]
modes  = ["func"]
reason = "register reset, asynchronous at the pin, enters a second two-flop synchronizer on clk that measures its overlap with the core reset"
