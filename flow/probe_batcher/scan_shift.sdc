# ============================================================================
# scan_shift.sdc : batcher constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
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

# Shift selects the scan inputs and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The chains pass the top's registers on both sides of the batcher, so each
# side gets half of the 5 ns shift period. Functional ports keep the same
# split, since they do not toggle during shift.

set outside [at_mean_arrival clk]

set batcher_inputs [get_ports {rst_n cfg_* fetch_hold fetch_ready probe_valid probe_key* probe_row_id* release_* rob_credit* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 2500 $batcher_inputs
set_input_delay {*}$outside -min 0    $batcher_inputs

set batcher_outputs [get_ports {probe_ready fetch_valid fetch_request* disp_* order_* flush_busy idle scan_out*}]
set_output_delay {*}$outside -max 2500 $batcher_outputs
set_output_delay {*}$outside -min 0    $batcher_outputs
