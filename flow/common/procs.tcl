# ============================================================================
# procs.tcl : shared setup of the partition stage scripts
# ============================================================================

set level $::env(LEVEL)
set build build/$level
set kit   $::env(FLOW_HOME)/platforms/asap7
set dbu   1000

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set threshold_flavors {L R SL}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}

# Liberty files of one corner (SS, TT or FF) for every flavor and macro
proc corner_libraries {corner} {
  global kit macro_masters
  set files {}
  foreach flavor {LVT RVT SLVT} {
    lappend files $kit/lib/NLDM/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend files $kit/lib/NLDM/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }

  # The macros ship one typical view, which the SDC derates by 10%.
  foreach master $macro_masters {
    lappend files $kit/lib/NLDM/$master.lib
  }

  # The top times each partition by its view of the same corner.
  global partition_levels
  if {[info exists partition_levels]} {
    foreach partition $partition_levels {
      lappend files build/$partition/views/${partition}_$corner.lib
    }
  }
  return $files
}

proc read_corner {corner} {
  global kit
  source $kit/liberty_suppressions.tcl
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# Several corners in one session, for repair at the slow and fast corner
proc read_corners {corners} {
  global kit
  source $kit/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global kit threshold_flavors macro_masters
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
  }
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Database of an earlier stage, timed at the slow corner
proc open_stage {name} {
  global build level kit dont_use_cells
  read_db $build/$name.odb
  read_corner SS
  read_sdc flow/$level/func.sdc
  source $kit/setRC.tcl
  set_dont_use $dont_use_cells
}

# Database after the clock tree, timed at the slow and fast corners with
# propagated clocks. The SDC then takes its port budgets from the built tree.
proc open_clocked_stage {name} {
  global build level kit dont_use_cells
  read_db $build/$name.odb
  read_corners {SS FF}
  set ::clock_tree_built 1
  read_sdc flow/$level/func.sdc
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# New buffers and flops join the supplies by the rules stored with the grid.
proc save_stage {name} {
  global build
  if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
    global_connect
  }
  write_db $build/$name.odb
  puts "stage $name written to $build/$name.odb"
}

# Design area and setup slack of a stage, one line for the run log
proc report_stage {name} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "stage %-12s cells %6d  cell area %8.1f um2  macro area %8.1f um2  utilization %5.1f%%" \
    $name $cells $cell_area $macro_area $utilization]
  puts [format "stage %-12s setup WNS %8.1f ps  TNS %10.1f ps" \
    $name [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Setup and hold at the slow and fast corner, one line each for the run log
proc report_corners {name} {
  foreach corner {SS FF} {
    puts [format "stage %-12s %s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $name $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Macro origin on the site grid in x, rounded up, and on a 2.16 um grid in
# y, rounded down, where rows (0.27 um) and the M4 tracks of the macro pins
# (0.048 um) meet
proc place_macro_on_grid {inst x y orient} {
  lassign [core_box] core_left
  set x [expr {$core_left + ceil(($x - $core_left) / 0.054 - 1e-6) * 0.054}]
  set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Core corners in microns
proc core_box {} {
  global dbu
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
               [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}
