# =============================================================================
# place.tcl : top global placement, legalization and setup repair
# =============================================================================

source flow/common/procs.tcl

# The partitions' Liberty comes with the corner, ahead of the SDC, so that
# every path into and out of a partition is timed.
read_db $build/6_scan.odb
read_corner SS
read_sdc flow/$level/func.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing

file mkdir $build/reports

proc report_placed {stage} {
  global build
  set report $build/reports/${stage}_timing.rpt
  set channel [open $report w]
  puts $channel "timing at SS, 0.63 V, 100 C, ideal clocks, stage $stage"
  close $channel
  report_tns                                                   >> $report
  report_wns                                                   >> $report
  report_worst_slack -max                                      >> $report
  report_worst_slack -min                                      >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1                        >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1  >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_stage $stage
  puts [format "stage %-12s hold WNS %8.1f ps" $stage [sta::worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The probe and fetch ports face the batcher's pins across the west margin,
# and the batcher's budget leaves the top 30 ps for them, so their nets keep
# no port buffer.
foreach port [get_ports {probe_* fetch_*}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  [$bterm getNet] setDoNotTouch 1
}

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------

buffer_ports

# The resizer leaves nets under case analysis alone, so the test pins are
# freed while their nets are buffered.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Timing repair may then buffer or swap on these nets where it pays.
foreach port [get_ports {probe_* fetch_*}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  [$bterm getNet] setDoNotTouch 0
}

report_placed 7_global
save_stage 7_global

# -----------------------------------------------------------------------------
# Legalization and setup repair
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_placed 7_legalized

repair_timing -setup -repair_tns 100

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set violations [check_placement -verbose]
if {$violations > 0} {
  error "place: $violations placement violations"
}

report_placed 8_place
save_stage 8_place

# -----------------------------------------------------------------------------
# Route estimate
# -----------------------------------------------------------------------------

# Repeaters were sized for straight wires, but above the partitions only
# vertical M7 is free, so west-east nets detour through the spine. A global
# route, not saved, shows the congestion and the timing that follows.
set_global_routing_layer_adjustment M2-$top_routing 0.25
global_route -congestion_report_file $build/reports/8_place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_placed 8_place_routed

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Detailed view draws the standard cells at this scale, and supplies and
# instance names would hide them.
save_image -width 1600 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $build/placed.png
