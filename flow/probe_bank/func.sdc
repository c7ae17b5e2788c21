# ============================================================================
# func.sdc : bank constraints, functional mode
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

# The SRAM and register-file views are typical only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
# Every bank port is registered on both sides of the boundary. The top's
# dispatch and fill spine registers drive the bank input and fill input
# registers, and the bank result register drives a return spine register
# (west banks) or the reorder-buffer write register (east banks).
#
# Of the 882 ps left after setup uncertainty, the top keeps 500 ps for its
# register, the spine wire and its repeaters, and the bank keeps 382 ps
# from pin to register and from register to pin. The east banks see the
# longest outside wire, about 60 um to the reorder buffer, and every bank
# faces the spine with the same edge, so one set holds at all four
# placements. Minimum delays are 0 ps, so hold is met inside the bank
# without credit for the top's clock-to-output.
#
#   Ports                  Direction  Outside max  Outside min  Inside
#   disp_*, fill_*         in         500 ps       0 ps         382 ps
#   rst_n, scan_*, test_*  in         500 ps       0 ps         382 ps
#   result_*, release_*    out        500 ps       0 ps         382 ps
#   scan_out               out        500 ps       0 ps         382 ps

set outside [at_mean_arrival clk]

set bank_inputs [get_ports {rst_n disp_* fill_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 500 $bank_inputs
set_input_delay {*}$outside -min 0   $bank_inputs

set bank_outputs [get_ports {result_* release_* scan_out*}]
set_output_delay {*}$outside -max 500 $bank_outputs
set_output_delay {*}$outside -min 0   $bank_outputs
