# =============================================================================
# func.sdc : probe_engine functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# clk
# -----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# reg_clk
# -----------------------------------------------------------------------------

set register_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $register_gate] != 1} {
  error "func.sdc: expected one register clock gate, found [llength $register_gate]"
}
set gate_output [get_pins -of_objects $register_gate -filter "lib_pin_name == GCLK"]

# reg_clk is clk divided by two at the register clock gate, which passes one
# clk pulse in two (reg_phase). The gate's output has arcs from its clock pin
# alone, so the latency is traced through the gate and never through the
# enable, and no combinational master clock is needed.
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 $gate_output

set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# -----------------------------------------------------------------------------
# Scan control
# -----------------------------------------------------------------------------

# Scan shift is timed in its own mode, so the test pins are held low here.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Timing models are written without drivers, because write_timing_model
# would count the driving cell into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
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
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# west edge, flash-side fabric
set west_inputs  [get_ports -filter "direction == input"  {probe_* fetch_* bucket_*}]
set west_outputs [get_ports -filter "direction == output" {probe_* fetch_* bucket_*}]
set_input_delay  {*}$core_clock -max 380 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 380 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# east edge, host DMA
set east_inputs  [get_ports -filter "direction == input"  result_*]
set east_outputs [get_ports -filter "direction == output" result_*]
set_input_delay  {*}$core_clock -max 480 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 480 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# north edge, AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$register_clock -max 900 $axi_inputs
set_input_delay  {*}$register_clock -min 0   $axi_inputs
set_output_delay {*}$register_clock -max 900 $axi_outputs
set_output_delay {*}$register_clock -min 0   $axi_outputs

# reg_phase from the clock controller, half a period outside
set_input_delay {*}$core_clock -max 450 [get_ports reg_phase]
set_input_delay {*}$core_clock -min 0   [get_ports reg_phase]

# scan ports, which stand still in this mode, so a nominal 100 ps outside
# leaves the chain ends their long wires, and the shift mode's budgets bind
set_input_delay  {*}$core_clock -max 100 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 100 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers. The
# route to the first stage is bounded to one clk period, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
