# =============================================================================
# scan_shift.sdc : probe_engine scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# clk
# -----------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Scan control
# -----------------------------------------------------------------------------

# Shift with the register clock gate held open. reg_clk is then clk itself,
# so no generated clock is defined on the gate in this mode.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" result_*]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a typical view alone, so it takes 10% at every
# corner in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# every timed port, the tester's 40% of the shift period
set timed_inputs  [get_ports -filter "direction == input" \
  {probe_* fetch_* bucket_* result_* axi_* reg_phase scan_in*}]
set timed_outputs [all_outputs]
set_input_delay  {*}$core_clock -max 2000 $timed_inputs
set_input_delay  {*}$core_clock -min 0    $timed_inputs
set_output_delay {*}$core_clock -max 2000 $timed_outputs
set_output_delay {*}$core_clock -min 0    $timed_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers. The
# route to the first stage is bounded to the functional clk period, and has
# no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
