# ============================================================================
# macros.tcl : batcher probe-buffer macros
# ============================================================================

lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Probe buffer
# ----------------------------------------------------------------------------

# The two macros share every address, so they stand stacked at mid-height
# near the probe pins. A channel in front of them holds the input register,
# and their pins face east, where the hash stages write and the drain reads.
set buffers [instances_of $buffer_macro]
if {[llength $buffers] != 2} {
  error "expected 2 $buffer_macro macros, found [llength $buffers]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

# The gap between them, at most one grid step over the halo, lies inside
# their halos, so no row opens there.
set x [expr {$core_left + $west_channel}]
set y [expr {($core_bottom + $core_top - $macro_halo) / 2 - $buffer_height}]
foreach buffer $buffers {
  place_macro_on_grid $buffer $x $y $buffer_orient
  set y [expr {[[$buffer getBBox] yMax] / double($dbu) + $macro_halo + 2.16}]
}
