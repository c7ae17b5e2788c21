# -----------------------------------------------------------------------------
# probe_batcher.toml : batcher partition sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/probe_batcher.limits.toml"
design  = "designs/probe_batcher.json"

[files]
synth = "build/probe_batcher/synth.v"
odb   = "build/probe_batcher/final.odb"
gds   = "build/probe_batcher/final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# Macros of the rest of the engine, for the top-level testbench
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]
