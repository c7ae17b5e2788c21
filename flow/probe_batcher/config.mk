# ============================================================================
# config.mk : batcher synthesis settings for ORFS
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
MACRO_VIEWS  := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = probe_batcher
export PLATFORM           = asap7
export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/probe_batcher.sv \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/batcher_*.sv)) \
                            $(PROJECT_ROOT)/rtl/pe_regfile_64x64.sv \
                            $(PROJECT_ROOT)/rtl/pe_clock_gate.sv
export SDC_FILE           = $(PROJECT_ROOT)/flow/probe_batcher/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Corner and cells
# ----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock full- and half-adder map is slower than ABC's own mapping at
# this size, so it is left empty.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Flat synthesis optimizes across units, and flattened cell names keep the
# instance path.
export SYNTH_HIERARCHICAL     = 0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeregfile_64x64.lib

# The register file ships no layout.
export GDS_ALLOW_EMPTY = fake.*
