# ============================================================================
# cts.tcl : clock tree, post-tree repair at SS and FF
# ============================================================================

source flow/common/procs.tcl

read_db $build/9_stitch.odb
read_corners {SS FF}
read_sdc flow/$level/func.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the macros a tree of their own, which it balances
# apart from the flops (120 ps after them in the bank), so their clock pins
# leave the net until the register tree stands and are then hung on it.
# The partitions' clock pins and the clock gate are held back too. On the
# macro tree the builder clocked them 500 ps after the top's flops, behind
# 24 delay buffers, where their own trees should put them level with those
# flops.
set macro_clocks {}
set late_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[lsearch -exact $macro_masters $master] >= 0} {
    lappend macro_clocks $iterm
  } elseif {[string match ICG* $master]
            || ([info exists partition_levels] && [lsearch -exact $partition_levels $master] >= 0)} {
    lappend late_clocks $iterm
  }
}
foreach iterm [concat $macro_clocks $late_clocks] {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins, [llength $late_clocks] partition and gate clock pins held back"

# ----------------------------------------------------------------------------
# Repeater chains
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

set block_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside_block {x y} {
  global block_boxes
  foreach box $block_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Repeater places from a tree net's driver towards a pin, every
# repeater_spacing um along an L-shaped path (x first or y first), with
# none inside a block. The first stands beside the driver. A path shorter
# than the spacing needs none; "none" means that both paths cross a block.
set repeater_spacing 50.0
proc repeater_points {from_x from_y to_x to_y} {
  global repeater_spacing dbu
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set step [expr {$repeater_spacing * $dbu}]
  if {$length <= $step} {
    return {}
  }
  foreach corner [list [list $to_x $from_y] [list $from_x $to_y]] {
    lassign $corner corner_x corner_y
    set legs [list [list $from_x $from_y $corner_x $corner_y] [list $corner_x $corner_y $to_x $to_y]]
    set points {}
    set clear 1
    for {set along 0.0} {$along < $length - 0.5 * $step} {set along [expr {$along + $step}]} {
      set left $along
      foreach leg $legs {
        lassign $leg x1 y1 x2 y2
        set leg_length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$left <= $leg_length} {
          set fraction [expr {$leg_length > 0 ? $left / $leg_length : 0.0}]
          set point [list [expr {round($x1 + ($x2 - $x1) * $fraction)}] \
                          [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
          break
        }
        set left [expr {$left - $leg_length}]
      }
      if {[inside_block {*}$point]} {
        set clear 0
        break
      }
      lappend points $point
    }
    if {$clear} {
      return $points
    }
  }
  return none
}

# A chain of repeaters from net to the buffer's input, as a list of
# {instance net} pairs; the buffer's input moves to the chain's end.
proc build_repeaters {net buffer points name {delays 0}} {
  global block buffer_master delay_master
  set chain {}
  set source $net
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block $buffer_master "${name}_rep$index"]
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $source
    set output [odb::dbNet_create $block "${name}_rep${index}_net"]
    $output setSigType CLOCK
    [$repeater findITerm Y] connect $output
    lappend chain [list $repeater $output]
    set source $output
    incr index
  }

  # Delay buffers stand beside the last repeater, or beside the net's
  # driver where the chain has none.
  if {[llength $points]} {
    set place [lindex $points end]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set place [[$iterm getInst] getLocation]
      }
    }
  }
  for {set step 0} {$step < $delays} {incr step} {
    set delay [odb::dbInst_create $block $delay_master "${name}_delay$step"]
    $delay setLocation [lindex $place 0] [expr {[lindex $place 1] + 270 * ($step + 1)}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $source
    set output [odb::dbNet_create $block "${name}_delay${step}_net"]
    $output setSigType CLOCK
    [$delay findITerm Y] connect $output
    lappend chain [list $delay $output]
    set source $output
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $source
  return $chain
}

proc remove_repeaters {chain buffer} {
  [$buffer findITerm A] disconnect
  foreach link $chain {
    lassign $link repeater output
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6, with 19 ohm/um on M5.
set_wire_rc -clock -layer M5

# The top's flops lie west of the banks, along the spine and in the east
# column. One H-tree over the whole die kept its branch points in the
# channel between the bank columns and reached the west flops 260 ps after
# the east ones. So the top gets a trunk of its own, from the clk pin to the
# spine centre and from there west and east along the spine, and a tap for
# each region of flops, under which the builder makes the trees.
set tree_nets {}
if {[info exists clock_trunk]} {
  set clock_sinks [$clock_net getITerms]
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set trunk_nets {}
  foreach node $clock_trunk {
    lassign $node name parent x y
    set buffer [odb::dbInst_create $block $trunk_master "clkbuf_trunk_$name"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [expr {$parent eq "" ? $clock_net : [dict get $trunk_nets $parent]}]
    set net [odb::dbNet_create $block "clknet_trunk_$name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set trunk_nets $name $net
  }

  # Taps at the centre of their flops, each behind a feed buffer at its
  # trunk node that drives the wire to the tap
  # A region is an x range, and a y range where one is given. The first
  # region that holds a sink takes it.
  set region_sinks {}
  foreach iterm $clock_sinks {
    lassign [$iterm getAvgXY] found x y
    foreach region $clock_regions {
      lassign $region name west east node south north
      if {$south eq ""} {
        set south 0.0
        set north 1e6
      }
      if {$x >= $west * $dbu && $x < $east * $dbu && $y >= $south * $dbu && $y < $north * $dbu} {
        dict lappend region_sinks $name $iterm
        break
      }
    }
  }
  set taps {}
  set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  foreach region $clock_regions {
    lassign $region name west east node
    if {![dict exists $region_sinks $name]} {
      error "cts: no flop in clock region $name"
    }
    set sinks [dict get $region_sinks $name]
    set sum_x 0.0
    set sum_y 0.0
    set tap_net [odb::dbNet_create $block "clknet_tap_$name"]
    $tap_net setSigType CLOCK
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $tap_net
    }
    set tap [odb::dbInst_create $block $tap_master "clkbuf_tap_$name"]
    $tap setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $tap setPlacementStatus PLACED
    [$tap findITerm Y] connect $tap_net

    set trunk_net [dict get $trunk_nets $node]
    set trunk_buffer [$block findInst "clkbuf_trunk_$node"]
    lassign [$trunk_buffer getLocation] x y
    set feed [odb::dbInst_create $block $trunk_master "clkbuf_feed_$name"]
    $feed setLocation $x [expr {$y + 270}]
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $trunk_net
    set feed_net [odb::dbNet_create $block "clknet_feed_$name"]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$tap findITerm A] connect $feed_net

    # A feed wire longer than the repeater spacing gets a chain of
    # repeaters along a path clear of the blocks; the feed buffer stands
    # where the chain's first repeater would. Unbuffered, the north rows'
    # single feed runs 290 um round bank 1 and reaches its tap at 215.9 ps
    # of slew.
    lassign [$tap getLocation] tap_x tap_y
    set points [repeater_points $x [expr {$y + 270}] $tap_x $tap_y]
    if {$points eq "none"} {
      error "cts: no path from trunk node $node to tap $name around the blocks"
    }
    set chain [build_repeaters $feed_net $tap [lrange $points 1 end] "clkbuf_feed_$name"]
    lappend taps [list $name $tap $tap_net $feed_net]
    puts [format "cts: tap %s with %d sinks, fed from trunk node %s through %d repeaters over %.1f um" \
      $name [llength $sinks] $node [llength $chain] \
      [expr {(abs($tap_x - $x) + abs($tap_y - $y - 270)) / double($dbu)}]]
  }
  if {[llength [$clock_net getITerms]] != 1} {
    error "cts: [expr {[llength [$clock_net getITerms]] - 1}] sinks of clk lie in no clock region"
  }
  set tree_nets [lmap tap $taps {[lindex $tap 2] getName}]

  # The gated clock gets its tree only if it is listed.
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}

# Clusters of at most 12 flops within 25 um keep the slew at every clock
# pin under the 60 ps limit at TT, which the default clusters broke.
set tree_options {}
if {[llength $tree_nets] > 0} {
  set tree_options [list -clk_nets $tree_nets]
}
clock_tree_synthesis {*}$tree_options \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0} {
    lappend leaves [list $net $driver]
  }
}

# A macro clock pin loads a net like some fifty flops (25 fF), so each one
# gets a BUFx12 of its own beside it. The buffer is fed from the tree
# macro_feed_levels above the net that feeds the nearest leaf buffer, so
# that the long wire to a line-store macro far from the flops is driven
# from there, and the macros are clocked ahead of the flops, which their
# 50 ps of hold needs. Fed one level up with a BUFx4, they are clocked
# 100 ps after the flops. Fed two levels up, the twelve macro buffers of a
# bank sit on its root net beside the four second-level buffers, at 135 ps
# of slew.
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best net driver

  set feed [[$driver findITerm A] getNet]
  for {set step 0} {$step < $macro_feed_levels} {incr step} {
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal]} {
        set feed [[[$feed_iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  set name "clkbuf_macro_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set macro_net [odb::dbNet_create $block "${name}_net"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts [format "cts: %s/%s fed from %s, %.1f um from the nearest leaf" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Partitions and clock gate onto the register tree
# ----------------------------------------------------------------------------

# Each held-back pin gets a BUFx12 of its own beside it, fed from the tree
# net whose trial brings its flops nearest the top's flops at SS. A
# partition's flops lie, on average, the mean insertion delay that its
# views give at SS behind its clock pin. The view's max_clock_tree_path
# does not serve here, as it puts the partitions' flops 57 to 80 ps after
# the top's at SS. The gate's flops
# are measured on its own tree, which the builder made for reg_clk.
proc insertion_delay {partition} {
  set file build/$partition/views/${partition}_SS.clock
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^mean ([0-9.]+)$} $text -> delay]} {
    error "cts: no mean insertion delay in $file"
  }
  return $delay
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc flop_clock_pins {on_gated} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "lib_pin_name == CLK"] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match *reg_clk* $net] == $on_gated} {
      lappend found $pin
    }
  }
  return $found
}

# The taps that the trunk reaches first get delay buffers ahead of them,
# one at a time, until their flops are level with the slowest region's.
# A tap may take up to 24, because the west-edge tap of the top hangs next
# to the clk pin and is still 55.8 ps early behind 12 delay buffers.
if {[info exists clock_trunk]} {
  set_propagated_clock [all_clocks]

  # Each flop's tap, found by walking up its clock net to a tap buffer
  set tap_of_net {}
  proc tap_of {net} {
    global tap_of_net
    set name [$net getName]
    if {[dict exists $tap_of_net $name]} {
      return [dict get $tap_of_net $name]
    }
    set tap ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match clkbuf_tap_* [$driver getName]]} {
        set tap [string range [$driver getName] 11 end]
      } elseif {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
        set tap [tap_of [[$driver findITerm A] getNet]]
      }
    }
    dict set tap_of_net $name $tap
    return $tap
  }
  set tap_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tap [tap_of [[$inst findITerm CLK] getNet]]
    if {$tap ne ""} {
      dict lappend tap_flops $tap [sta::find_pin "[$inst getName]/CLK"]
    }
  }

  proc tap_arrival {name} {
    global tap_flops
    return [mean_arrival [dict get $tap_flops $name]]
  }
  estimate_parasitics -placement
  set target 0.0
  foreach tap $taps {
    set target [expr {max($target, [tap_arrival [lindex $tap 0]])}]
  }

  # Delay buffers stack in a column from the tap towards the middle of the
  # die, or in a row towards it where the column would reach a block, so
  # that those of the north rows' taps stay inside the core and out of the
  # banks.
  set die [$block getDieArea]
  set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach tap $taps {
    lassign $tap name tap_inst tap_net feed_net
    lassign [$tap_inst getLocation] tap_x tap_y
    set delay_step   [expr {$tap_y > $die_middle_y ? -1 : 1}]
    set delay_step_x [expr {$tap_x > $die_middle_x ? -1 : 1}]
    set arrival [tap_arrival $name]
    set delays 0
    while {$delays < 24} {
      set input [$tap_inst findITerm A]
      set previous [$input getNet]
      lassign [$tap_inst getLocation] x y
      set delay [odb::dbInst_create $block $delay_master "clkbuf_delay_${name}_$delays"]
      set delay_y [expr {$y + $delay_step * 270 * ($delays + 1)}]
      if {[inside_block $x $delay_y]} {
        $delay setLocation [expr {$x + $delay_step_x * 1080 * ($delays + 1)}] $y
      } else {
        $delay setLocation $x $delay_y
      }
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $previous
      set delay_net [odb::dbNet_create $block "clknet_delay_${name}_$delays"]
      $delay_net setSigType CLOCK
      [$delay findITerm Y] connect $delay_net
      $input disconnect
      $input connect $delay_net
      estimate_parasitics -placement
      set delayed [tap_arrival $name]
      if {abs($delayed - $target) >= abs($arrival - $target)} {
        $input disconnect
        $input connect $previous
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
      }
      set arrival $delayed
      incr delays
    }
    puts [format "cts: tap %s behind %d delay buffers, its flops at %.1f ps against %.1f ps" \
      $name $delays $arrival $target]
  }
  foreach tap $taps {
    puts [format "cts: tap %s flops at %.1f ps" [lindex $tap 0] [tap_arrival [lindex $tap 0]]]
  }
}

if {[llength $late_clocks] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_arrival [mean_arrival [flop_clock_pins 0]]
  puts [format "cts: top flops clocked at %.1f ps on average at SS" $register_arrival]

  # Tree nets of clk, with the arrival at their driver's output
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]
          && ![string match *reg_clk* [$net getName]]} {
        set driver_pin [get_pins [[$iterm getInst] getName]/Y]
        lappend tree_nets [list $net [$iterm getInst] [get_property $driver_pin arrival_max_rise]]
      }
    }
  }

  foreach iterm $late_clocks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set measured [flop_clock_pins 1]
      set target $register_arrival
      set below 70.0
    } else {
      set measured [get_pins [$inst getName]/clk]
      set target [expr {$register_arrival - [insertion_delay $master]}]
      set below 0.0
    }
    lassign [$iterm getAvgXY] found x y

    set name "clkbuf_late_[$inst getId]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set late_net [odb::dbNet_create $block "${name}_net"]
    $late_net setSigType CLOCK
    [$buffer findITerm Y] connect $late_net
    $iterm connect $late_net

    # Trials in order of the estimate, each timed on placement parasitics.
    # The buffer stands at the pin, and a chain of repeaters leads to it from
    # the tree net's driver, so that the tree net carries one short stub.
    # One buffer midway or at the pin can put up to 200 um of wire on a
    # delay buffer of the spine's west tap, which gives 254.5 ps of slew at
    # the batcher's feed and makes the tap's flops 40 ps late.
    set candidates {}
    foreach entry $tree_nets {
      lassign $entry net driver arrival
      lassign [$driver getLocation] driver_x driver_y
      set points [repeater_points $driver_x $driver_y $x $y]
      if {$points eq "none"} continue
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set estimate [expr {$arrival + 30.0 * ([llength $points] + 1) + 0.3 * $distance + $below}]
      lappend candidates [list [expr {abs($estimate - $target)}] $net $points]
    }
    if {$candidates eq ""} {
      error "cts: no tree net can reach [$inst getName] around the blocks"
    }

    # The estimate reads long repeater chains short. Chosen among only the
    # eight nearest estimates, the batcher's feed is clocked 86.6 ps after
    # its target, so the 24 nearest estimates and every trunk net are timed.
    set trials [lrange [lsort -real -index 0 $candidates] 0 23]
    foreach candidate $candidates {
      if {[string match clknet_trunk_* [[lindex $candidate 1] getName]] && [lsearch -exact $trials $candidate] < 0} {
        lappend trials $candidate
      }
    }
    # A chain that arrives early is tried again with up to four delay
    # buffers. The batcher's clock pin, 100 um up its north edge from the
    # trunk, can otherwise be reached only about 100 ps early or 86.6 ps
    # late.
    set best ""
    foreach candidate $trials {
      lassign $candidate order net points
      for {set delays 0} {$delays <= 4} {incr delays} {
        set chain [build_repeaters $net $buffer $points $name $delays]
        estimate_parasitics -placement
        set error [expr {[mean_arrival $measured] - $target}]
        remove_repeaters $chain $buffer
        if {$best eq "" || abs($error) < abs([lindex $best 0])} {
          set best [list $error $net $points $delays]
        }
        if {$error >= 0} break
      }
    }
    lassign $best error net points delays
    build_repeaters $net $buffer $points $name $delays
    estimate_parasitics -placement
    set error [expr {[mean_arrival $measured] - $target}]
    puts [format "cts: %s/%s fed from %s through %d repeaters and %d delay buffers, %.1f ps from its target of %.1f ps" \
      [$inst getName] [[$iterm getMTerm] getName] [$net getName] [llength $points] $delays $error $target]
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Tree buffers whose net is over the slew target at SS are sized up one
# step at a time, so that every tree pin stays within 60 ps once routed.
# The target leaves room for the routed wires, which load a net more than
# the placement estimate.
set_propagated_clock [all_clocks]
set upsizes {
  BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {$pin ne "NULL"} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    if {$driver eq "" || $worst <= $clock_slew_target} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $upsizes $master]} continue
    $driver swapMaster [[ord::get_db] findMaster [dict get $upsizes $master]]
    incr resized
  }
  puts "cts: slew round $round, $resized tree buffers sized up"
  if {$resized == 0} break
}

# ----------------------------------------------------------------------------
# Post-tree constraints
# ----------------------------------------------------------------------------

# The port budgets are read again against the built tree.
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_flow_fanout_limit
estimate_parasitics -placement

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_stage cts_built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design {*}[design_repair_options]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# The scan pins are freed for hold repair, so the shift paths from QN to SI
# get their hold buffers in the same pass as the functional paths. The
# paths of a level's hold corner clocks are repaired in that corner's own
# session (hold.tcl), which follows this stage.
# The bank's macro inputs need about five hold buffers each, and with its
# result outputs held 50 ps past the reference the bank asked for 1,739,
# over the resizer's default cap of 20% of the instances (RSZ-0060).
exclude_hold_corner_clocks cts
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose {*}[setup_repair_options]

detailed_placement
optimize_mirroring
estimate_parasitics -placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "cts: $violations placement violations"
}

report_corners 10_cts
report_stage 10_cts
save_stage 10_cts
