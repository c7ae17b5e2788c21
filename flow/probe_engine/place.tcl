# =============================================================================
# place.tcl : top legalization and setup repair
# =============================================================================

source flow/common/procs.tcl

# The partitions' Liberty comes with the corner, ahead of the SDC, so that
# every path into and out of a partition is timed.
read_db $build/7_global.odb
read_corner SS
read_sdc flow/$level/func.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells
set_flow_fanout_limit
set_routing_layers -signal M2-$top_routing

file mkdir $build/reports

# -----------------------------------------------------------------------------
# Partition output captures
# -----------------------------------------------------------------------------

# A top register that captures a partition output pin is pulled towards its
# own loads. The batcher's idle capture lands 422 um from the pin, beside
# the status read and the TABLE_BASE load logic, and its repeated net then
# takes 463.8 ps of the pin's 500 ps budget (555.0 ps at SS). Each capture
# named in boundary_captures is therefore moved along
# the line from the pin to where the placer put it, to within
# boundary_capture_reach of the pin. The repeaters of the pin's net are
# removed first, and both nets are repaired again for the new place.
set block [ord::get_db_block]
set changed_captures 0
foreach {partition patterns} $boundary_captures {
  set inst [$block findInst $partition]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        set matched 1
      }
    }
    if {!$matched || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue

    # Repeaters between the pin and the register
    set repeaters {}
    set capture ""
    set net [$iterm getNet]
    while {$capture eq ""} {
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        error "place: $partition/$pin_name has [llength $loads] loads on net [$net getName], not one capture"
      }
      set load   [lindex $loads 0]
      set cell   [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDF* $master] && [[$load getMTerm] getName] eq "D"} {
        set capture $cell
      } elseif {[string match BUF* $master]} {
        lappend repeaters [$cell getName]
        set net [[$cell findITerm Y] getNet]
      } else {
        error "place: $partition/$pin_name reaches [$cell getName] ($master), not a register"
      }
    }
    if {[llength $repeaters]} {
      remove_buffers {*}$repeaters
      incr changed_captures
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$capture getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set reach    [expr {round($boundary_capture_reach * $dbu)}]
    if {$distance > $reach} {
      set share [expr {double($reach) / $distance}]
      $capture setLocation [expr {round($pin_x + $share * ($x - $pin_x))}] \
                           [expr {round($pin_y + $share * ($y - $pin_y))}]
      incr changed_captures
    }
    lassign [$capture getLocation] new_x new_y
    puts [format "place: %s/%s captured by %s, %d repeaters removed, %.1f um from the pin, now %.1f um at (%.1f, %.1f)" \
      $partition $pin_name [$capture getName] [llength $repeaters] [expr {$distance / double($dbu)}] \
      [expr {(abs($new_x - $pin_x) + abs($new_y - $pin_y)) / double($dbu)}] \
      [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
  }
}
# The test pins are freed for this repair, as in global placement, since
# the moved register's scan enable is part of its nets. Left out, it reads
# 815 ps of slew at sign-off.
if {$changed_captures > 0} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design {*}[design_repair_options]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Legalization and setup repair
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_placed 7_legalized

repair_timing -setup -repair_tns 100

# -----------------------------------------------------------------------------
# Probe input paths
# -----------------------------------------------------------------------------

# The batcher's probe inputs leave the top 30 ps for its port buffer, the
# intake gate and the wire to the pin, and the batcher meets hold behind
# the pin for any arrival from 40 ps before its mean clock arrival on
# (its functional constraints). The top's own timing
# sees the whole path and slack to spare, so repair neither keeps the top's
# share short nor stops hold repair from padding it. The tree stage's hold
# repair, on estimated wires, puts two buffers on probe_valid (46.8 ps at
# SS), which takes the path to 443.3 ps against its 410 ps budget, while
# the routed path keeps 8.5 ps of hold at FF without them. Each net from
# these ports to the batcher therefore drives
# only the next cell of the path, other loads hang on a buffer of their
# own, the path's cells are SLVT, and the nets are dont_touch from here on.
proc partition_path_nets {net partition depth} {
  if {$depth > 3} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[$cell getName] eq $partition} {
      return [list $net]
    }
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set tail [partition_path_nets [$output getNet] $partition [expr {$depth + 1}]]
      if {[llength $tail]} {
        set found [concat $found $tail]
      }
    }
  }
  if {[llength $found]} {
    return [concat [list $net] $found]
  }
  return {}
}

lassign $held_port_nets partition port_patterns
set held_nets {}
foreach pattern $port_patterns {
  foreach port [get_ports -quiet -filter "direction == input" $pattern] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach held [partition_path_nets $net $partition 0] {
      if {[lsearch -exact $held_nets $held] < 0} {
        lappend held_nets $held
      }
    }
  }
}
if {![llength $held_nets]} {
  error "place: no net from $port_patterns reaches $partition"
}

# Path cells and side loads
set branch_master [[ord::get_db] findMaster $held_branch_master]
set branches 0
set swapped  0
foreach held $held_nets {
  set side_loads {}
  foreach iterm [$held getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set twin [flavour_master [[$cell getMaster] getName] SL]
      if {$twin ne "" && $twin ne [[$cell getMaster] getName]} {
        $cell swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
      }
      continue
    }
    if {[$cell getName] eq $partition} continue
    set on_path 0
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [lsearch -exact $held_nets [$output getNet]] >= 0} {
        set on_path 1
      }
    }
    if {!$on_path} {
      lappend side_loads $iterm
    }
  }
  if {![llength $side_loads]} continue

  set location ""
  foreach iterm [$held getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$held getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set location [list $x $y]
  }
  if {$location eq ""} {
    error "place: net [$held getName] has no driver for its side loads"
  }
  set name   [incr branches]
  set buffer [odb::dbInst_create $block $branch_master probe_branch_$name]
  set output [odb::dbNet_create $block probe_branch_net_$name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach iterm $side_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $held
  [$buffer findITerm Y] connect $output
}
foreach held $held_nets {
  $held setDoNotTouch 1
}
puts "place: [llength $held_nets] nets from $port_patterns to $partition held with dont_touch, $swapped cells made SLVT, $branches side loads behind buffers"

estimate_parasitics -placement
repair_design {*}[design_repair_options]
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set violations [check_placement -verbose]
if {$violations > 0} {
  error "place: $violations placement violations"
}

report_placed 8_place
save_stage 8_place

# -----------------------------------------------------------------------------
# Route estimate
# -----------------------------------------------------------------------------

# Repeaters were sized for straight wires, but above the partitions only
# vertical M7 is free, so west-east nets detour through the spine. A global
# route, not saved, shows the congestion and the timing that follows.
set_global_routing_layer_adjustment M2-$top_routing 0.25
global_route -congestion_report_file $build/reports/8_place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_placed 8_place_routed

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Detailed view draws the standard cells at this scale, and supplies and
# instance names would hide them.
save_image -width 1600 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $build/placed.png
