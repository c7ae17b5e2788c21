# ============================================================================
# scan_shift.sdc : bank constraints, scan shift mode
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

# The SRAM and register-file views are typical only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
# The chains pass the top's registers on both sides of the bank, so each
# side gets half of the 5 ns shift period. Functional ports keep the same
# split, since they do not toggle during shift.

set outside [at_mean_arrival clk]

set bank_inputs [get_ports {rst_n disp_* fill_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 2500 $bank_inputs
set_input_delay {*}$outside -min 0    $bank_inputs

set bank_outputs [get_ports {result_* release_* scan_out*}]
set_output_delay {*}$outside -max 2500 $bank_outputs
set_output_delay {*}$outside -min 0    $bank_outputs
