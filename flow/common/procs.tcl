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

# Master of another threshold flavour (R, L or SL) with the same footprint
# and pins, or "" where the kit has none
proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    return ""
  }
  set twin ${stem}$flavour
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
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
# Extraction
# ----------------------------------------------------------------------------

# The kit's technology LEF gives the cut layers no resistance, so OpenRCX
# leaves the vias out of every net. Each cut gets the kit's value from its
# setRC.tcl, in ohms (V9, which that file leaves out, takes V8's). Without
# them the batcher's slow view reads a clock insertion delay of 113.9 ps,
# and the top's tree clocks the partitions' flops 57 to 80 ps after its
# own at SS.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc set_cut_resistances {} {
  global cut_resistances
  set tech [ord::get_db_tech]
  foreach {layer ohms} $cut_resistances {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "no cut layer $layer in the technology"
    }
    $cut setResistance $ohms
  }
}

# The same settings as commands, for an extraction in a session of its own
proc cut_resistance_commands {} {
  global cut_resistances
  set commands {}
  foreach {layer ohms} $cut_resistances {
    lappend commands "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  return $commands
}

# ----------------------------------------------------------------------------
# Design repair limits
# ----------------------------------------------------------------------------

# A level's settings may give the design repair a wire length (um), a slew
# margin (%) and a fanout limit of the flow's own; the SDC sets none of them.
# Without them, long nets that pass on the estimates break the slew limit
# once extracted.
proc design_repair_options {{with_margin 1}} {
  set options {}
  if {[info exists ::repair_wire_length]} {
    lappend options -max_wire_length $::repair_wire_length
  }
  if {$with_margin && [info exists ::repair_slew_margin]} {
    lappend options -slew_margin $::repair_slew_margin
  }
  return $options
}

proc set_flow_fanout_limit {} {
  if {[info exists ::repair_max_fanout]} {
    set_max_fanout $::repair_max_fanout [current_design]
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
  set_flow_fanout_limit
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
  set_flow_fanout_limit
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

# Timing report of a placed stage, ideal clocks
proc report_placed {stage} {
  global build
  set report $build/reports/${stage}_timing.rpt
  set channel [open $report w]
  puts $channel "timing at SS, 0.63 V, 100 C, ideal clocks, stage $stage"
  close $channel
  report_tns                                                   >> $report
  report_wns                                                   >> $report
  report_worst_slack -max                                      >> $report
  report_worst_slack -min                                      >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1                        >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1  >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_stage $stage
  puts [format "stage %-12s hold WNS %8.1f ps" $stage [sta::worst_slack -min]]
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

# ----------------------------------------------------------------------------
# Hold guards
# ----------------------------------------------------------------------------

# Shift-mode hold guard, which the hold session and the ECO stage add
proc apply_shift_hold_guard {stage} {
  global shift_hold_inputs shift_hold_offset shift_hold_clock
  # Shift-mode hold guard
  # The shift mode times every input against the core clock's mean arrival,
  # and the functional mode times some of them (the top's AXI inputs)
  # against a derived clock's. Such inputs, listed in shift_hold_inputs, get
  # here a minimum input delay shift_hold_offset ps earlier against
  # shift_hold_clock, their functional clock, so that hold repair also
  # covers the shift mode. Maximum delays are unchanged.
  # The guard cannot name the core clock itself: with both corners loaded,
  # the derived clock takes the slow corner's latency up to its gate at the
  # fast corner too, and hold against the core clock then reads 150 ps worse
  # than in a session of the fast corner alone. Against the derived clock,
  # that latency falls on both sides of the check.
  if {[info exists shift_hold_inputs]} {
    set guarded [get_ports -filter "direction == input" $shift_hold_inputs]
    if {[llength $guarded] == 0} {
      error "$stage: shift_hold_inputs $shift_hold_inputs match no input"
    }
    set_input_delay -min [expr {-$shift_hold_offset}] {*}[at_mean_arrival $shift_hold_clock] $guarded
    puts "$stage: shift-mode hold guard on [llength $guarded] inputs, $shift_hold_offset ps early against $shift_hold_clock"
  }
}

# Partition input hold guard, which the ECO stage adds on extracted wires
proc apply_partition_hold_guard {stage} {
  global partition_hold_guard partition_levels
  # Partition input hold guard
  # A partition's timing view reads hold at its inputs more optimistically
  # than flat timing of both netlists does. A level may set
  # partition_hold_guard (ps): every data input of its partitions then needs
  # that much more hold slack here, by a minimum delay whose check includes
  # the clock latencies on both sides. Setup is unchanged. Paths from the
  # top's input ports keep their own hold check: flat timing reads them later
  # than the top does, and on fetch_ready the guard's hold buffers would cost
  # 78 ps of flat setup.
  if {[info exists partition_hold_guard]} {
    set guarded {}
    set launching [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || [lsearch -exact $partition_levels [[$inst getMaster] getName]] < 0} continue
      set launching [concat $launching [get_pins [$inst getName]/clk]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {clk scan_en test_mode}} continue
        lappend guarded [get_pins [$inst getName]/$pin_name]
      }
    }
    if {[llength $guarded] == 0} {
      error "$stage: partition_hold_guard is set but no partition input was found"
    }
    set_min_delay $partition_hold_guard -from $launching -to $guarded
    puts "$stage: partition hold guard of $partition_hold_guard ps on [llength $guarded] partition inputs"
  }
}

# With the slow and fast corners in one session, OpenSTA takes a divided
# clock's source latency from the slow corner for late arrivals and from
# the fast corner for early ones, at both corners. Hold of every path into
# or out of reg_clk then reads up to 200 ps short, and repair adds
# thousands of buffers for it.
# A level that names a hold corner repairs these paths in a session of
# that corner alone (hold.tcl), and the sessions of both corners leave
# their hold to it.
proc exclude_hold_corner_clocks {stage} {
  global hold_corner hold_corner_clocks
  if {![info exists hold_corner]} return
  foreach clock $hold_corner_clocks {
    set_false_path -hold -from [get_clocks $clock]
    set_false_path -hold -to [get_clocks $clock]
  }
  puts "$stage: hold of paths from and to $hold_corner_clocks left to the $hold_corner session"
}

# Setup repair after the hold corner's session keeps its hold buffers,
# whose paths the later sessions no longer check for hold.
proc setup_repair_options {} {
  global hold_corner
  if {[info exists hold_corner]} {
    return -skip_buffer_removal
  }
  return {}
}

# Capped hold repair with padding of the endpoints that it leaves
# The resizer's hold repair can stop gaining on an endpoint and then add
# about one buffer a pass that gains nothing, up to its default cap of 20%
# of the instances. A scan input in the north rows can so sit at -18.2 ps
# for over a thousand passes while the buffer count triples. A level that
# sets hold_buffer_percent caps each repair at that share of the
# instances; the flop inputs and partition inputs still short of hold then
# get buffers of their own (hold_pad_cell) at the pin, one at a time, up to
# half the repair's margin while the pin keeps pad_setup_guard ps of setup
# slack.
# Output ports, and partition inputs whose nets are held with dont_touch,
# are left and listed: those nets meet hold by the partition's own budget.
proc capped_hold_repair {stage margin args} {
  global hold_buffer_percent
  if {![info exists hold_buffer_percent]} {
    repair_timing -hold -hold_margin $margin -verbose {*}$args
    return
  }
  if {[catch {repair_timing -hold -hold_margin $margin -verbose \
                -max_buffer_percent $hold_buffer_percent {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "$stage: hold repair stopped at its cap of $hold_buffer_percent% of the instances in buffers"
  }
  pad_hold_endpoints $stage [expr {$margin / 2.0}]
}

proc pad_hold_endpoints {stage target} {
  global hold_pad_cell pad_setup_guard partition_levels
  set partitions {}
  if {[info exists partition_levels]} {
    set partitions $partition_levels
  }
  set cell [lindex [get_lib_cells */$hold_pad_cell] 0]
  # The endpoints are named first: a path end does not outlive a change of
  # the netlist.
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$target - 0.001}] \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend names [get_full_name [$path_end pin]]
  }
  set padded 0
  set left {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend left $name
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $partitions $master] >= 0} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        lappend left $name
        continue
      }
    } elseif {![string match SDF* $master]} {
      lappend left $name
      continue
    }
    for {set count 0} {$count < 6} {incr count} {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $target || $setup < $pad_setup_guard} break
      set index [incr ::hold_pad_index]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name ${stage}_hold_pad_$index -net_name ${stage}_hold_pad_net_$index
      incr padded
    }
    puts [format "%s: %s padded with %d buffers, hold %.1f ps, setup %.1f ps" \
      $stage $name $count [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "$stage: $padded hold pad buffers; [llength $left] pins left (ports, macro pins, held partition pins): [lrange $left 0 9]"
}
