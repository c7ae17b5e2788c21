# =============================================================================
# global.tcl : top global placement and electrical repair
# =============================================================================

source flow/common/procs.tcl

# The partitions' Liberty comes with the corner, ahead of the SDC, so that
# every path into and out of a partition is timed.
read_db $build/6_scan.odb
read_corner SS
read_sdc flow/$level/func.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells
set_flow_fanout_limit
set_routing_layers -signal M2-$top_routing

file mkdir $build/reports

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Registers that drive a batcher pin, with any inverters or buffers between,
# are held just outside the pin during global placement. Their wire length
# is the same anywhere between the two configuration stages, so the placer
# would leave them in the east column, 430 um from the pins. A cell whose
# output also feeds other logic, such as cfg_flush and its status read-back,
# is left to the placer. The driver's own scan input, tied to its output
# until the chains are stitched, and cells that feed only the driver, such
# as a load-enable hold mux, are not counted as other logic.
proc feeds_only {cell target} {
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isOutputSignal] && [$sink getInst] ne $target} {
        return 0
      }
    }
  }
  return 1
}

proc boundary_driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    set sinks {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        lappend sinks [$other getInst]
      }
    }
    set loads 0
    foreach sink $sinks {
      if {$driver eq "" || ($sink ne $driver && ![feeds_only $sink $driver])} {
        incr loads
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || $loads != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $chain
}

set boundary_cells {}
foreach {partition patterns} $boundary_registers {
  set inst  [[ord::get_db_block] findInst $partition]
  set box   [$inst getBBox]
  set count 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        set matched 1
      }
    }
    if {!$matched || [$iterm getNet] eq "NULL"} continue

    lassign [$iterm getAvgXY] found x y
    set edges [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $boundary_offset}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $boundary_offset}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $boundary_offset}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $boundary_offset}]]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]

    foreach cell [boundary_driver_chain $iterm] {
      $cell setLocation {*}$nearest
      $cell setPlacementStatus FIRM
      lappend boundary_cells $cell
      incr count
    }
  }
  puts "place: $count cells held beside the pins of $partition"
}

global_placement -timing_driven -routability_driven -density $place_density

foreach cell $boundary_cells {
  $cell setPlacementStatus PLACED
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------

# Every port gets a buffer, those facing the batcher's pins too, because
# the electrical check asks for one at each port that switches.
buffer_ports

# The test pins stand below the batcher's south-west corner, and the top can
# cross the batcher east-west only on M8. Trees grown along the west edge
# detour round it and exceed the slew limit, so every load that is not west
# of the batcher hangs on a buffer at its south-east corner.
lassign $side_nets partition side_master side_ports
set block [ord::get_db_block]
set box   [[$block findInst $partition] getBBox]
foreach port $side_ports {
  set net [[$block findBTerm $port] getNet]
  set port_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] == 1} {
    set net [[[lindex $port_loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }

  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lindex [[$iterm getInst] getLocation] 0] >= [$box xMin]} {
      lappend far $iterm
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $side_master] side_buffer_$port]
  $buffer setLocation [expr {[$box xMax] + 1080}] [expr {[$box yMin] - 2160}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block side_buffer_${port}_net]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts "place: $port, [llength $far] loads moved behind side_buffer_$port"
}

# The resizer leaves nets under case analysis alone, so the test pins are
# freed while their nets are buffered.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design {*}[design_repair_options]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

report_placed 7_global
save_stage 7_global
