# -----------------------------------------------------------------------------
# probe_bank.toml : bank partition sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/probe_bank.limits.toml"
design  = "designs/probe_bank.json"

[files]
synth = "build/probe_bank/synth.v"
odb   = "build/probe_bank/final.odb"
gds   = "build/probe_bank/final.gds"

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
