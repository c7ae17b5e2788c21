# ============================================================================
# floorplan.tcl : outline from the synthesized area, rows and tracks
# ============================================================================

source flow/common/procs.tcl

read_physical
read_corner SS
read_verilog $build/synth.v
link_design $level
read_sdc flow/$level/func.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Width snaps to the site and height to the row, both upwards.
set site_width  0.054
set row_height  0.270
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
if {[info exists core_width_fixed] && [info exists core_height_fixed]} {
  set core_width  [expr {round($core_width_fixed / $site_width) * $site_width}]
  set core_height [expr {round($core_height_fixed / $row_height) * $row_height}]
} elseif {[info exists core_width_fixed]} {
  set core_width  [expr {round($core_width_fixed / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
} else {
  set core_width  [expr {sqrt($core_area / $core_aspect)}]
  set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.2f" $cell_area $macro_area $core_utilization]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $kit/openRoad/make_tracks.tcl

report_stage 2_floorplan
save_stage 2_floorplan
