# ============================================================================
# func.sdc : batcher constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file view is typical only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is timed in its own mode, so the test pins are held low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing models are written without drivers, because write_timing_model
# would count the driving cell into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
#
# The probe ports face the top's west-edge ports with no register between
# them. Outside the top they have 380 ps, and the top adds up to 30 ps for
# its port buffer and the channel wire. The fetch ports face the top's
# two-entry fetch output buffer beside the west pins: the request crosses
# the channel to its entries, and fetch_valid drives their write enables,
# so the top keeps the same 410 ps. The batcher keeps 909 - 27 - 410 =
# 472 ps on both.
#
# Every other port is registered on both sides of the boundary (crossbar
# input register, order queue, register block, beat tracker, return spine
# and reorder-buffer retirement at the top). Of the 882 ps left after setup
# uncertainty, the top keeps 500 ps for its register, wire and repeaters,
# and the batcher keeps 382 ps. Minimum input delays are 0 ps, so hold is
# met inside the batcher without credit for the top's clock-to-output.
#
# The probe inputs are the exception. The top holds their nets with
# dont_touch from its ports to these pins, so no top stage pads their hold,
# and the top's clock reaches the batcher's flops at a time that moves
# with the build and the corner. Their minimum is therefore -40 ps, and
# the batcher pads its own intake. A deeper minimum costs setup at SS, at
# about two picoseconds for each one of pad at FF.
#
# The registered outputs are held 50 ps past the reference, as the bank's
# are, because the budgets check gives the top's side no credit for the
# batcher's clock-to-output.
#
#   Ports                           Direction  Outside max  Outside min  Inside
#   probe_valid, probe_key,         in         410 ps       -40 ps       472 ps
#   probe_row_id
#   fetch_ready                     in         410 ps       0 ps         472 ps
#   probe_ready, fetch_valid,       out        410 ps       0 ps         472 ps
#   fetch_request
#   cfg_*, fetch_hold, release_*,   in         500 ps       0 ps         382 ps
#   rob_credit, rst_n, scan_*,
#   test_mode
#   disp_*, order_*, flush_busy,    out        500 ps       -50 ps       382 ps
#   idle, scan_out

set outside [at_mean_arrival clk]

# West edge, to the top's ports
set west_inputs [get_ports {probe_valid probe_key* probe_row_id* fetch_ready}]
set_input_delay {*}$outside -max 410 $west_inputs
set_input_delay {*}$outside -min 0   $west_inputs

# The probe inputs' minimum replaces the one above.
set probe_inputs [get_ports {probe_valid probe_key* probe_row_id*}]
set_input_delay {*}$outside -min -40 $probe_inputs

set west_outputs [get_ports {probe_ready fetch_valid fetch_request*}]
set_output_delay {*}$outside -max 410 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# Registered boundary, to the top's registers
set inner_inputs [get_ports {rst_n cfg_* fetch_hold release_* rob_credit* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 500 $inner_inputs
set_input_delay {*}$outside -min 0   $inner_inputs

set inner_outputs [get_ports {disp_* order_* flush_busy idle scan_out*}]
set_output_delay {*}$outside -max 500 $inner_outputs
set_output_delay {*}$outside -min -50 $inner_outputs
