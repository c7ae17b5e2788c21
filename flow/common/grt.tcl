# ============================================================================
# grt.tcl : global route, repair on routed parasitics
# ============================================================================

source flow/common/procs.tcl

open_clocked_stage 10_cts

# Clock nets keep to M4 and above, close to the M5 wire that the tree was
# built for. On M2 and M3 the fast corner's hold read 57 ps worse.
set_routing_layers -signal M2-$top_routing -clock M4-$top_routing

# ----------------------------------------------------------------------------
# Clock fixes
# ----------------------------------------------------------------------------

# Port-register skew, register clock-pin slew and partition-input slew are
# checked on placement parasitics and fixed ahead of global routing, with
# the ECO stage's rules. Left to the ECO stage, these fixes take a few
# hundred buffers on the routed database. Made after global routing, with
# an incremental route around them, they stop the repair that follows on
# EST-0104 (inconsistent parasitics state).
set fix_label grt
source flow/common/clock_fixes.tcl
estimate_parasitics -placement
set clock_repairs [check_clocks placed]
if {$clock_repairs ne ""} {
  set clock_buffers [repair_clocks $clock_repairs]
  detailed_placement
  estimate_parasitics -placement
  puts "grt: $clock_buffers clock and input buffers added"
  check_clocks clocks
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Overflow stops the stage, so detailed routing never starts from a
# congested guide.
file mkdir $build/reports
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/11_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

exclude_hold_corner_clocks grt

# The partition hold guard of the ECO stage applies here too, so that the
# hold buffers that it calls for are placed and routed with the rest.
# Added on the routed database instead, about a hundred of them leave
# the router with markers where they stand.
apply_partition_hold_guard grt

# Legalizing the repair buffers moves wires, so the repair runs twice, each
# time on the guides of the round before. Setup is repaired 5 ps above the
# SDC unless the level's settings give grt_setup_margin.
if {![info exists grt_setup_margin]} {
  set grt_setup_margin 5
}
proc repair_round {round} {
  global build grt_setup_margin

  # The resizer leaves nets under case analysis alone, so the test pins are
  # freed for the design repair too. This is the first repair that sees the
  # routes: a test net that placement repeated along a straight line across
  # a partition detours round it, and reads far more slew on the routes
  # than on the placement estimate. One such net read 200.2 ps estimated,
  # 765.5 ps on the global routes and 390.9 ps extracted, against a limit
  # of 320 ps.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design {*}[design_repair_options]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose {*}[setup_repair_options]

  # The scan pins are freed for hold repair, as after the tree. The margin
  # covers the fast corner's hold, which read 15 ps worse after extraction
  # than on the global routes.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  capped_hold_repair grt 20
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/11_grt_round_$round.rpt
  estimate_parasitics -global_routing
  report_corners "repair $round"
}
repair_round 1
repair_round 2

set violations [check_placement -verbose]
if {$violations > 0} {
  error "grt: $violations placement violations"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF carries no antenna rules, so this finds nothing today, and
# it stays in case the rules arrive.
repair_antennas
check_antennas

report_corners 11_grt
report_stage 11_grt
save_stage 11_grt
