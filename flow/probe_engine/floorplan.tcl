# =============================================================================
# floorplan.tcl : top outline from the partitions' sizes
# =============================================================================

source flow/common/procs.tcl

read_physical
foreach partition $partition_levels {
  read_lef build/$partition/views/$partition.lef
}
read_corner SS
read_verilog $build/synth.v
link_design $level
read_sdc flow/$level/func.sdc

# -----------------------------------------------------------------------------
# Partition sizes
# -----------------------------------------------------------------------------

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size probe_bank]    bank_width bank_height
lassign [master_size probe_batcher] batcher_width batcher_height
lassign [master_size $rob_macro]    rob_width rob_height

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Height: two bank rows with the spine between them. Width: the batcher
# column, two bank columns with a plain channel on either side, and the east
# column of reorder-buffer pairs and their logic.
set rob_column  [expr {2 * $rob_width + $rob_channel + $rob_east_margin + $east_logic}]
set core_width  [expr {$west_margin + $batcher_width + 2 * $channel_width + 2 * $bank_width + $rob_column}]
set core_height [expr {2 * $edge_margin + 2 * $bank_height + $spine_height}]

set site_width  0.054
set row_height  0.270
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: bank %.3f x %.3f um, batcher %.3f x %.3f um, pair column %.3f um" \
  $bank_width $bank_height $batcher_width $batcher_height $rob_column]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $kit/openRoad/make_tracks.tcl

report_stage 2_floorplan
save_stage 2_floorplan
