# ============================================================================
# report.tcl : slow-corner timing report and layout picture
# ============================================================================

source flow/common/procs.tcl

set stage $::env(STAGE)
open_stage $stage
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/${stage}_timing.rpt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The SDC brings the 5% derates and the locked uncertainties. Clocks are
# still ideal, so hold is indicative only.
set channel [open $report w]
puts $channel "timing at SS, 0.63 V, 100 C, stage $stage"
close $channel
report_tns                                                >> $report
report_wns                                                >> $report
report_worst_slack -max                                   >> $report
report_worst_slack -min                                   >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                     >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# Inner paths, which the port budgets do not move
report_checks -path_delay max -from [all_registers] -to [all_registers] \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose                                      >> $report

report_stage $stage

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supplies and instance names would hide the cells.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $build/reports/${stage}.png
