# =============================================================================
# macros.tcl : partition and reorder-buffer placement of the top
# =============================================================================

lassign [core_box] core_left core_bottom core_right core_top

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_at {name x y orient} {
  global core_left core_bottom
  set x [snap $x $core_left 0.054]
  set y [snap $y $core_bottom 0.270]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

proc size_of {name} {
  global dbu
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [size_of u_bank0]   bank_width bank_height
lassign [size_of u_batcher] batcher_width batcher_height

# -----------------------------------------------------------------------------
# Banks and spine
# -----------------------------------------------------------------------------

# The south row is mirrored, so all four banks face the spine with the same
# edge and the same pin order.
set spine_bottom [expr {$core_bottom + $edge_margin + $bank_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

set batcher_x [expr {$core_left + $west_margin}]
set west_x    [expr {$batcher_x + $batcher_width + $channel_width}]
set east_x    [expr {$west_x + $bank_width + $channel_width}]

place_at u_bank0 $west_x $spine_top R0
place_at u_bank1 $east_x $spine_top R0
place_at u_bank2 $west_x [expr {$spine_bottom - $bank_height}] MX
place_at u_bank3 $east_x [expr {$spine_bottom - $bank_height}] MX

# -----------------------------------------------------------------------------
# Batcher
# -----------------------------------------------------------------------------

place_at u_batcher $batcher_x [expr {$spine_centre - $batcher_height / 2}] R0

# -----------------------------------------------------------------------------
# Reorder buffer
# -----------------------------------------------------------------------------

# Slices 0 and 1 stand north of the spine and 2 and 3 south of it, nearest
# slice first, so each sits beside its own bank row. The pair's pins face
# each other across the shared channel.
set rob_insts [instances_of $rob_macro]
if {[llength $rob_insts] != 8} {
  error "expected eight $rob_macro instances, found [llength $rob_insts]"
}
lassign [size_of [[lindex $rob_insts 0] getName]] rob_width rob_height

set east_pin_x [expr {$core_right - $rob_east_margin - $rob_width}]
set west_pin_x [expr {$east_pin_x - $rob_channel - $rob_width}]
set pair_step  [expr {$rob_height + $rob_gap}]
set rob_rows   [list \
  [expr {$spine_top + $rob_gap}] \
  [expr {$spine_top + $rob_gap + $pair_step}] \
  [expr {$spine_bottom - $pair_step}] \
  [expr {$spine_bottom - 2 * $pair_step}]]

foreach {first second} $rob_insts row $rob_rows {
  place_at [$first getName]  $west_pin_x $row [lindex $rob_orients 0]
  place_at [$second getName] $east_pin_x $row [lindex $rob_orients 1]
}
