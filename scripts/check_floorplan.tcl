# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

source flow/common/procs.tcl

set database $::env(DATABASE)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
source $settings

read_db $database

set block    [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Starting utilization and routing layers from the requirements. Taps,
# port buffers and repair add at most 15 points by the end of placement.
set targets {
  probe_bank    {utilization 0.53 top_routing M6}
  probe_batcher {utilization 0.55 top_routing M6}
}
set target_utilization [dict get $targets $level utilization]
set target_routing     [dict get $targets $level top_routing]
set utilization_growth 0.15

# Outlines fixed at the RTL freeze, die width and height in um
set outlines {
  probe_bank    {187.488 127.440}
  probe_batcher {49.302  194.940}
}
set target_outline [dict get $outlines $level]
if {[info exists ::env(OUTLINE)]} {
  set target_outline $::env(OUTLINE)
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "check_floorplan: outline %.3f x %.3f um, frozen %.3f x %.3f um" \
  $die_width $die_height {*}$target_outline]
if {abs($die_width - [lindex $target_outline 0]) > 0.001 || abs($die_height - [lindex $target_outline 1]) > 0.001} {
  fail [format "outline %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
    $die_width $die_height {*}$target_outline]
}

# Ahead of placement only the outline can be judged.
if {[info exists ::env(OUTLINE_ONLY)]} {
  if {[llength $failures]} {
    foreach failure $failures {
      puts "check_floorplan: FAIL $failure"
    }
    exit 1
  }
  puts "check_floorplan: PASS outline of $level"
  exit 0
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {abs($core_utilization - $target_utilization) > 1e-6} {
  fail "settings start at utilization $core_utilization, the target is $target_utilization"
}

lassign [core_box] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used_area / $core_area}]
puts [format "check_floorplan: utilization %.3f, target %.2f to %.2f" \
  $utilization $target_utilization [expr {$target_utilization + $utilization_growth}]]
if {$utilization < $target_utilization - 0.01 || $utilization > $target_utilization + $utilization_growth} {
  fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $target_utilization \
    [expr {$target_utilization + $utilization_growth}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell may stand within a macro's halo.
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] stands in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
puts "check_floorplan: $intruders cells in macro keep-outs"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set grouped    {}
foreach group $pin_groups {
  lassign $group edge start end patterns
  set length [expr {$edge in {south north} ? $die_width : $die_height}]
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      lappend grouped $name
      set box [$bterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
      }
      if {!$on_edge} {
        fail "pin $name is not on the $edge edge"
      } elseif {$along < $start * $length || $along > $end * $length} {
        fail [format "pin %s at %.3f um is outside %.3f to %.3f um of the %s edge" \
          $name $along [expr {$start * $length}] [expr {$end * $length}] $edge]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $grouped} {
    fail "pin [$bterm getName] belongs to no pin group"
  }
}

# ----------------------------------------------------------------------------
# Macro placement and orientation
# ----------------------------------------------------------------------------

proc by_left {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Line store: one row flush with the north edge, orientations alternating
# from west to east so that each pair faces its channel.
if {[info exists line_macro]} {
  set rams [lsort -command by_left [instances_of $line_macro]]
  set index 0
  foreach ram $rams {
    set expected [lindex $line_orients [expr {$index % 2}]]
    if {[$ram getOrient] ne $expected} {
      fail "[$ram getName] is [$ram getOrient], expected $expected"
    }
    if {$core_top - [microns [[$ram getBBox] yMax]] > $macro_halo} {
      fail "[$ram getName] is not flush with the north edge"
    }
    incr index
  }
  set queues [lsort -command by_left [instances_of $queue_macro]]
  set index 0
  foreach queue $queues {
    set expected [lindex $queue_orients $index]
    if {[$queue getOrient] ne $expected} {
      fail "[$queue getName] is [$queue getOrient], expected $expected"
    }
    if {[microns [[$queue getBBox] yMin]] - $core_bottom > $macro_halo} {
      fail "[$queue getName] is not in the band along the south edge"
    }
    incr index
  }
}

# Probe buffer: pins facing east, one channel away from the west edge
if {[info exists buffer_macro]} {
  foreach buffer [instances_of $buffer_macro] {
    if {[$buffer getOrient] ne $buffer_orient} {
      fail "[$buffer getName] is [$buffer getOrient], expected $buffer_orient"
    }
    set gap [expr {[microns [[$buffer getBBox] xMin]] - $core_left}]
    if {$gap < $west_channel || $gap > $west_channel + 0.054} {
      fail [format "[$buffer getName] stands %.3f um from the west core edge, expected %.3f" $gap $west_channel]
    }
  }
}

# Every macro on the site grid and the row grid
foreach macro $macros {
  set box [$macro getBBox]
  set sites [expr {([microns [$box xMin]] - $core_left) / 0.054}]
  set rows  [expr {([microns [$box yMin]] - $core_bottom) / 0.27}]
  if {abs($sites - round($sites)) > 1e-3 || abs($rows - round($rows)) > 1e-3} {
    fail "[$macro getName] is off the placement grid"
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops  0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "[$inst getName] is a $master_name with no scan input"
    }
  }
}
puts "check_floorplan: $scan_flops scan flops, $plain_flops other storage cells"
if {$scan_flops == 0} {
  fail "no scan flops"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech        [[ord::get_db] getTech]
set top_level   [[$tech findLayer $target_routing] getRoutingLevel]
if {$top_routing ne $target_routing} {
  fail "settings route up to $top_routing, the target is $target_routing"
}
foreach layer_name [list $pin_layer_horizontal $pin_layer_vertical] {
  if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
    fail "pin layer $layer_name is above $target_routing"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $target_routing} {
        fail "supply pin [$bterm getName] is on [$layer getName], not $target_routing"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_floorplan: PASS $level [file tail $database] with [file tail $settings]"
