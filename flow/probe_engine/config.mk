# =============================================================================
# config.mk : ORFS synthesis settings of the probe_engine top
# =============================================================================

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = probe_engine
export DESIGN_NICKNAME = probe_engine
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export VERILOG_FILES = $(TOP_ROOT)/rtl/probe_engine.sv \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/engine_*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/pe_*.sv))
export SDC_FILE      = $(TOP_ROOT)/flow/probe_engine/func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# -----------------------------------------------------------------------------
# Partitions and macros
# -----------------------------------------------------------------------------

# The partitions are black boxes here. Their placed views replace the
# floorplan placeholders as soon as the partition flows have written them.
PLACEHOLDER_VIEWS = $(TOP_ROOT)/build/probe_engine/placeholder
BANK_VIEWS        = $(TOP_ROOT)/build/probe_bank/views
BATCHER_VIEWS     = $(TOP_ROOT)/build/probe_batcher/views

export BANK_LEF    = $(firstword $(wildcard $(BANK_VIEWS)/probe_bank.lef) \
                                 $(PLACEHOLDER_VIEWS)/probe_bank.lef)
export BANK_LIB    = $(firstword $(wildcard $(BANK_VIEWS)/probe_bank_ss.lib $(BANK_VIEWS)/probe_bank_SS.lib) \
                                 $(PLACEHOLDER_VIEWS)/probe_bank.lib)
export BATCHER_LEF = $(firstword $(wildcard $(BATCHER_VIEWS)/probe_batcher.lef) \
                                 $(PLACEHOLDER_VIEWS)/probe_batcher.lef)
export BATCHER_LIB = $(firstword $(wildcard $(BATCHER_VIEWS)/probe_batcher_ss.lib $(BATCHER_VIEWS)/probe_batcher_SS.lib) \
                                 $(PLACEHOLDER_VIEWS)/probe_batcher.lib)

export SYNTH_BLACKBOXES = probe_batcher probe_bank

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_LEF) $(BATCHER_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BANK_LIB) $(BATCHER_LIB)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Slow corner, LVT first. DONT_USE_CELLS goes on make's command line, since
# the platform overwrites it.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =
