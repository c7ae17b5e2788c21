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

# The second configuration stage belongs beside the batcher, but its wire
# length is the same anywhere between the two stages, and the placer left it
# in the east column (setup -57.3 ps into cfg_table_base in signoff run
# probe_engine_route_3). Each register driving such a pin, with any inverter
# or buffer between, is held just outside the pin during global placement.
# A cell whose output also feeds other logic is left to the placer: the
# cfg_flush register, held beside the batcher, also feeds the flush status
# that the register block reads back, and that path missed setup by 58.1 ps
# at SS before the ECO stage of top run probe_engine_route_5. Loads on the
# driver itself are not other logic: the scan input, which the scan stage
# ties to the flop's own output until the chains are stitched after
# placement, and a cell that feeds nothing but the driver, such as the hold
# mux of a register with a load enable. Counted as loads, they stopped the
# chain at the inverter ahead of every pin: in top run
# probe_engine_route_17 the TABLE_BASE copy's registers stood in the east
# column with the first configuration stage, 430 um from the pins, and
# took 634.3 ps of the pins' 500 ps at SS.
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

# Every port gets a buffer, those facing the batcher's pins too. Without
# one, 66 probe and fetch ports met the batcher or logic directly (sign-off
# electrical check, top run probe_engine_route_4), where fetch_request had
# 316 ps of setup and 92 ps of hold slack to spare.
buffer_ports

# The test pins stand below the batcher's south-west corner. Their buffer
# trees grew north along the die's west edge and then crossed the batcher,
# which the top can cross east-west only on M8, so the routed nets detoured
# round it and read up to 442 ps of slew at SS (nine pins over the limit in
# top run probe_engine_route_9). Every load of these nets that is not west
# of the batcher hangs on a buffer at the batcher's south-east corner, and
# the trees grow from there.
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
