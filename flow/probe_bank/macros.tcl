# ============================================================================
# macros.tcl : bank line-store row and queue macros
# ============================================================================

lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Line store
# ----------------------------------------------------------------------------

# Eight macros stand in one row along the north edge, flush with the west,
# north and east core edges. Each mirrored pair faces a shared channel with
# its read-data pins, and the pairs stand back to back.
set rams [instances_of $line_macro]
if {[llength $rams] != 8} {
  error "expected 8 $line_macro macros, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width  [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

# Each macro origin rounds up to the next site, so eight sites are held back.
set pair_channel [expr {($core_right - $core_left - 8 * $ram_width - 8 * 0.054) / 4}]
if {$pair_channel < $min_pair_channel} {
  error [format "pair channel %.2f um is under %.2f um: the core is too narrow" $pair_channel $min_pair_channel]
}
set ram_y [expr {$core_top - $ram_height}]
puts [format "line store: pair channel %.3f um" $pair_channel]

set x $core_left
foreach {west east} $rams {
  place_macro_on_grid $west $x $ram_y [lindex $line_orients 0]
  set x [expr {[[$west getBBox] xMax] / double($dbu) + $pair_channel}]
  place_macro_on_grid $east $x $ram_y [lindex $line_orients 1]
  set x [expr {[[$east getBBox] xMax] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Queue
# ----------------------------------------------------------------------------

# The two queue macros face each other across a narrow channel, in the
# middle of the band along the south edge, under the back-to-back wall of
# the middle pairs, so they block no channel mouth of the line store. The
# strip below them stays inside their halo.
set queues [instances_of $queue_macro]
if {[llength $queues] != 2} {
  error "expected 2 $queue_macro macros, found [llength $queues]"
}
set queue_master [[lindex $queues 0] getMaster]
set queue_width  [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]

set centre  [expr {($core_left + $core_right) / 2}]
set queue_y [expr {$core_bottom + $macro_halo}]
place_macro_on_grid [lindex $queues 0] [expr {$centre - $queue_channel / 2 - $queue_width}] $queue_y \
  [lindex $queue_orients 0]
place_macro_on_grid [lindex $queues 1] [expr {$centre + $queue_channel / 2}] $queue_y \
  [lindex $queue_orients 1]
