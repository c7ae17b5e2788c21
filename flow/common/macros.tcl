# ============================================================================
# macros.tcl : macro placement stage
# ============================================================================

source flow/common/procs.tcl

open_stage 2_floorplan

source flow/$level/macros.tcl

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

# Every macro must be fixed, inside the core and clear of every other.
lassign [core_box] core_left core_bottom core_right core_top
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left   [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set right  [expr {[$box xMax] / double($dbu)}]
  set top    [expr {[$box yMax] / double($dbu)}]
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    lassign $other name other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend placed [list [$inst getName] $left $bottom $right $top]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] $left $bottom]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard blockage over each macro and its halo keeps global placement out,
# as the cut rows keep legalization out later.
set halo [expr {round($macro_halo * $dbu)}]
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

report_stage 3_macros
save_stage 3_macros
