# ============================================================================
# pad.tcl : hold pads for the last flop-input misses, timed as sign-off times
# ============================================================================
#
# The global-route and ECO stages time both corners in one session, and so
# leave the hold of paths from and to the divided register clock to the
# hold corner's session after the tree (exclude_hold_corner_clocks). After
# routing only the trim stage times those paths, one corner a session, and
# it changes threshold flavours alone. That leaves misses that no flavour
# combination of the path closes, such as the TABLE_BITS crossing
# u_config.table_bits_crossing[0] at -4.7 ps of hold at FF (from reg_clk,
# setup +604.5 ps at SS).
#
# A level that sets pad_hold_margin (ps) has this stage time the trimmed
# database at FF alone in the functional mode, on the ECO stage's
# extraction, and pad every flop and partition input under that margin
# with buffers of its own (pad_hold_endpoints), legalize them with every
# other cell locked, and route the nets that they change. A level without the margin passes
# its trimmed database on unchanged. Setup of the padded paths at SS is
# left to the final report and to sign-off; each padded pin's FF setup
# slack must stay above pad_setup_guard.

source flow/common/procs.tcl

set source_stage 13_trim

if {![info exists pad_hold_margin]} {
  read_db $build/$source_stage.odb
  puts "pad: no pad margin set for $level, $source_stage written on unchanged"
  write_db $build/13_pad.odb
  exit 0
}

set spef $build/reports/13_eco.spef
if {![file exists $spef]} {
  error "pad: no extraction of 13_eco at $spef"
}

read_db $build/$source_stage.odb
read_corner FF
read_spef $spef
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing -clock M4-$top_routing

set block [ord::get_db_block]
puts [format "pad: before func FF hold WNS %.1f ps" [sta::worst_slack -min]]

# Masters and the pins of every signal net, to find what the pads change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_pins $net]
}

pad_hold_endpoints pad $pad_hold_margin

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  puts "pad: no flop or partition input padded under $pad_hold_margin ps of hold at FF, $source_stage written on unchanged"
  write_db $build/13_pad.odb
  exit 0
}

# Only the pads move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact $added $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "pad: $violations placement violations"
}

# Wires of the changed nets are destroyed and routed again.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_pins $net]} continue
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "pad: [llength $added] pads, $changed nets changed and routed again"
global_route -allow_congestion -verbose
file mkdir $build/reports
detailed_route -output_drc $build/reports/13_pad_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $build/13_pad_failed.odb
  error "pad: $markers violations after detailed route, database written to $build/13_pad_failed.odb"
}
puts "pad: 0 violations after detailed route"
save_stage 13_pad
