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
# from pin to register and from register to pin. Every bank faces the spine
# with the same edge, so one set holds at all four placements. Flat timing
# reads the top's side over 500 ps on four groups, which are budgeted
# apart: the fill data reaches the west banks
# from the fill registers at the batcher (602.9 ps at u_bank2), the reset
# comes from one distribution register (520.2 ps), and the scan ports join
# chains that hop between the levels (646.5 ps into scan_in, 602.6 ps out
# of scan_out). The scan ports carry data only in shift mode, which has its
# own budget. Result and release outputs read down to -32.6 ps of hold at
# FF on the top's side, so the bank holds them 50 ps past the reference.
#
#   Ports                  Direction  Outside max  Outside min  Inside
#   disp_*, scan_en,       in         500 ps       0 ps         382 ps
#   test_mode
#   rst_n                  in         560 ps       0 ps         322 ps
#   fill_*                 in         650 ps       0 ps         232 ps
#   scan_in                in         700 ps       0 ps         182 ps
#   result_*, release_*    out        500 ps       -50 ps       382 ps
#   scan_out               out        650 ps       0 ps         232 ps

set outside [at_mean_arrival clk]

set bank_inputs [get_ports {disp_* scan_en test_mode}]
set_input_delay {*}$outside -max 500 $bank_inputs
set_input_delay {*}$outside -min 0   $bank_inputs

set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max 560 $reset_input
set_input_delay {*}$outside -min 0   $reset_input

set fill_inputs [get_ports fill_*]
set_input_delay {*}$outside -max 650 $fill_inputs
set_input_delay {*}$outside -min 0   $fill_inputs

set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 700 $scan_inputs
set_input_delay {*}$outside -min 0   $scan_inputs

set bank_outputs [get_ports {result_* release_*}]
set_output_delay {*}$outside -max 500 $bank_outputs
set_output_delay {*}$outside -min -50 $bank_outputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 650 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
