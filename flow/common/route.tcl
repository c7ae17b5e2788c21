# ============================================================================
# route.tcl : detailed route of the global guides
# ============================================================================

source flow/common/procs.tcl

open_clocked_stage 11_grt

if {![grt::have_routes]} {
  error "route: 11_grt holds no global routes"
}
# Clock nets keep to M4 and above, as in global route.
set_routing_layers -signal M2-$top_routing -clock M4-$top_routing

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

file mkdir $build/reports
detailed_route \
  -output_drc $build/reports/12_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF carries no antenna rules, so the check finds nothing and no
# diode is placed.
check_antennas

set markers [detailed_route_num_drvs]
puts "route: $markers violations after detailed route"

report_stage 12_route
save_stage 12_route
