# ============================================================================
# finish.tcl : fill, final database, DEF and netlist
# ============================================================================

source flow/common/procs.tcl

open_clocked_stage 13_pad

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decaps placed after routing can break the
# spacing to wires already drawn. Each flavor's row needs its own implant.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect

set violations [check_placement -verbose]
if {$violations > 0} {
  error "finish: $violations placement violations"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db  $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "finish: $build/final.odb, final.def and final.v written"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The SPEF is read for each corner, since one read for both leaves the fast
# corner's hold a few ps off.
file mkdir $build/reports
set rules $kit/rcx_patterns.rules
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build/reports/final.spef
read_spef -corner SS $build/reports/final.spef
read_spef -corner FF $build/reports/final.spef

report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
report_design_area

report_stage final
