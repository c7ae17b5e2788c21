# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/common/procs.tcl

if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}

# The stage runs once, on 12_route. A second pass on its own result crashes
# OpenROAD at the first resize (signal 11 in GlobalRouter::addDirtyNet,
# from swapMaster), as 12_route itself does once the resizer meets more
# than a few endpoints.
set source_stage 12_route
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Extraction and constraints
# ----------------------------------------------------------------------------

# Extraction rewrites the wires it reads and drops the router's patches, so
# it runs in a second openroad on the written database. This session keeps
# the routed wires intact for the router and for the database it writes.
proc extract_stage {name} {
  global build kit
  set spef $build/reports/$name.spef
  set log  $build/reports/${name}_rcx.log
  file delete -force $spef
  set commands [join [list \
    "read_db $build/$name.odb" \
    {*}[cut_resistance_commands] \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $kit/rcx_patterns.rules" \
    "write_spef $spef"] "\n"]
  if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
                << $commands >& $log} message] || ![file exists $spef]} {
    error "eco: extraction of $name failed, see $log"
  }

  # One read for each corner, as in the final report
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

# The extraction is read ahead of the SDC, because the port budgets take
# their reference register from the clock arrivals when the SDC is read.
# With the SDC first, the register is chosen on estimated wires, 26 ps at
# FF from the one that sign-off takes, and this stage's figures on
# fetch_ready stand 7 to 10 ps from sign-off's.
read_db $build/$source_stage.odb
read_corners {SS FF}
extract_stage $source_stage
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_flow_fanout_limit
set_routing_layers -signal M2-$top_routing -clock M4-$top_routing

# The global route is kept incremental about the patch: it is opened here,
# and closed after the repair, once the wires of the changed nets are gone,
# so that it makes guides for those nets alone and every other net keeps
# the guides along which its wires lie. A full global route after the
# repair gives every net new guides, and the detailed router can then
# leave some 170 markers between the supply rails and tap clock nets that
# the patch did not change. Kept incremental, the same patch routes clean
# in a few iterations.
global_route -start_incremental

# Trial hold margin
# ECO_EXTRA_HOLD_PS widens every hold uncertainty of the SDC, to provoke
# hold misses on a clean database and so exercise the repair. It has no
# place in a sign-off run.
if {[info exists ::env(ECO_EXTRA_HOLD_PS)]} {
  set channel [open flow/$level/func.sdc]
  set constraints [read $channel]
  close $channel
  set pattern {set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks\s+(\S+)\]}
  set found [regexp -all -inline $pattern $constraints]
  if {$found eq ""} {
    error "eco: no hold uncertainty in flow/$level/func.sdc to widen"
  }
  foreach {line uncertainty clock} $found {
    set widened [expr {$uncertainty + $::env(ECO_EXTRA_HOLD_PS)}]
    set_clock_uncertainty -hold $widened [get_clocks $clock]
    puts "eco: trial only, hold uncertainty of $clock set to $widened ps"
  }
}

apply_shift_hold_guard eco
apply_partition_hold_guard eco
exclude_hold_corner_clocks eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Slack and limit violations, as a dict, with one line for the run log
proc check_corners {label} {
  set figures [dict create \
    setup_wns [sta::worst_slack -max -corner SS] \
    setup_tns [sta::total_negative_slack -max -corner SS] \
    hold_ss_wns [sta::worst_slack -min -corner SS] \
    hold_ss_tns [sta::total_negative_slack -min -corner SS] \
    hold_ff_wns [sta::worst_slack -min -corner FF] \
    hold_ff_tns [sta::total_negative_slack -min -corner FF] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  dict with figures {
    puts [format "eco: %-6s SS setup WNS %7.1f ps TNS %9.1f ps  SS hold WNS %7.1f ps TNS %9.1f ps  FF hold WNS %7.1f ps TNS %9.1f ps  slew %d  cap %d" \
      $label $setup_wns $setup_tns $hold_ss_wns $hold_ss_tns $hold_ff_wns $hold_ff_tns $slew $capacitance]
  }
  return $figures
}

proc violations {figures} {
  set found {}
  dict with figures {
    if {$setup_wns < 0} { lappend found setup }
    if {$hold_ss_wns < 0 || $hold_ff_wns < 0} { lappend found hold }
    if {$slew > 0 || $capacitance > 0} { lappend found limits }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock checks
# ----------------------------------------------------------------------------

# The global-route stage makes the same checks and fixes ahead of detailed
# routing; this stage repairs what routing left.
set fix_label eco
source flow/common/clock_fixes.tcl

set before [check_corners before]
set repairs [violations $before]
set repairs [concat $repairs [check_clocks before]]

file delete -force $build/reports/13_eco_status.txt
if {$repairs eq ""} {
  puts "eco: no violation on $source_stage, database written unchanged"
  save_stage 13_eco
  file copy -force $build/reports/$source_stage.spef $build/reports/13_eco.spef
  exit
}
if {[info exists ::env(ECO_REPAIR)]} {
  set eco_repair $::env(ECO_REPAIR)
}
if {[info exists eco_repair] && !$eco_repair} {
  puts "eco: [join $repairs {, }] left to sign-off, repair is off for $level in its settings"
  save_stage 13_eco
  file copy -force $build/reports/$source_stage.spef $build/reports/13_eco.spef
  exit
}
puts "eco: repairing [join $repairs {, }]"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Master and place of every instance, and the pins of every signal net
set masters [dict create]
set places  [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places  [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

set net_signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_signatures [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every net that repair leaves alone keeps its extracted parasitics, and
# the nets that it changes are estimated from their Steiner trees. On the
# top the resizer could not follow the global routes of many short nets to
# every pin (RSZ-0074, found route to 1 pins, expected 2), even with the
# guides made anew. The repair therefore reads no global route, and the
# guides of the changed nets are made after it.
est::set_parasitics_src placement

# Setup is repaired this far above the SDC, 5 ps unless the level's
# settings give eco_setup_margin.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5
}

# Should the resizer still stop on a net that it cannot rebuild
# (RSZ-0074), that net is held with dont_touch for the rest of the repair
# and the command runs again. The holds are released before the database
# is written.
set held_nets {}
proc repair_step {args} {
  global held_nets
  for {set attempt 0} {$attempt < 50} {incr attempt} {
    # The error's own text names the net only in the log, so the command's
    # output is captured and printed again.
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $args} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> net_name]} {
      error $message
    }
    puts "eco: net $net_name held from repair after RSZ-0074"
    set_dont_touch [get_nets $net_name]
    lappend held_nets $net_name
  }
  error "eco: more than 50 nets held from repair"
}

# SLVT hold trade
# A hold miss that the hold repair leaves at FF is one whose setup slack at
# SS cannot pay for more delay of the buffers that it uses. On fetch_ready
# to the batcher's pin, each ps of hold costs about 2.5 ps of setup with
# the regular buffers and about 2.0 ps with SLVT buffers, and a regular
# hold buffer made SLVT gives back 3.7 ps of setup for each ps of hold
# that it loses. A level that sets
# eco_trade_setup_margin (ps) therefore has the buffers on its worst
# failing hold paths made SLVT, and hold repair runs again with SLVT
# buffers alone and that setup margin. The flow's dont-use list is set
# again after.
proc slvt_twin {master} {
  if {[regexp {^(BUF\S+_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

proc trade_hold_delay {setup_margin} {
  global dont_use_cells
  set swapped {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                      -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {[$pin is_top_level_port]} continue
      set name [sta::get_full_name $inst]
      if {$name in $swapped} continue
      set twin [slvt_twin [[$inst cell] name]]
      if {$twin eq ""} continue
      # Clock buffers, should the path's pins reach back into the tree
      set on_clock 0
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
      }
      if {$on_clock} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      lappend swapped $name
    }
  }
  puts "eco: hold trade, [llength $swapped] buffers on failing hold paths made SLVT: [lsort $swapped]"
  set others [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
  set_dont_use $others
  repair_step repair_timing -hold -setup_margin $setup_margin -hold_margin 5 -verbose
  unset_dont_use $others
  set_dont_use $dont_use_cells
}

set clock_buffers [repair_clocks $repairs]
if {$clock_buffers > 0} {
  check_clocks clock
}

# The nets that repair changes are timed on Steiner estimates, which the
# routed wires exceed. A buffer that the stage puts beside a bank's pin can
# read up to 529.5 ps of slew at its input, against the 320 ps limit. The
# design repair
# therefore keeps 20% of slew in hand, and it runs whenever a partition
# input got a buffer, since the wire to that buffer is the long one.
# The test pins are freed here too, since the resizer leaves nets under
# case analysis alone. Left out, the scan enable of the moved idle capture
# reads 815 ps of slew at sign-off.
if {"limits" in $repairs || "input_slew" in $repairs} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_step repair_design -slew_margin 20 {*}[design_repair_options 0]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Buffer removal is left out on the routed database: its slew estimate
# builds a buffered net from the global routes, and OpenROAD crashes there
# (signal 11 in GlobalRouter::getPinGridPositions, from UnbufferMove) on
# the batcher's routed database.
if {"setup" in $repairs} {
  repair_step repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose \
    -skip_buffer_removal
}

# The scan pins are freed for hold repair, as in the flow's earlier stages.
# Hold repair runs after any other repair, with its 5 ps margin, because
# the setup and slew repairs can take a scan path that met hold at FF
# (+2.8 ps) below zero (-0.7 ps).
if {$repairs ne ""} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_step capped_hold_repair eco 5 -setup_margin 5
  set traded [expr {[info exists eco_trade_setup_margin] && [sta::worst_slack -min -corner FF] < 0}]
  if {$traded} {
    trade_hold_delay $eco_trade_setup_margin
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  if {$traded} {
    puts [format "eco: hold trade, functional mode on estimates, FF hold WNS %.1f ps, SS setup WNS %.1f ps" \
      [sta::worst_slack -min -corner FF] [sta::worst_slack -max -corner SS]]
  }
}
foreach net_name $held_nets {
  unset_dont_touch [get_nets $net_name]
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Every cell that kept its master is locked, so the legalizer moves only
# new and resized cells and the routed neighbourhood stays in place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco: $violations placement violations"
}

# Cell changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Wires of every net whose pins changed or moved are destroyed, and the
# incremental global route makes guides for those nets. Nets that keep
# their wires keep them: the detailed router routes only what is open or in
# violation. Every routed wire around the patch is a blockage, and a patch
# of 296 hold buffers in the bank left one M2 edge over capacity, so
# congestion is allowed here; the detailed router's violation count
# decides the stage.
set changed 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $net_signatures $name] && [dict get $net_signatures $name] eq [net_pins $net]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed nets changed, wires of $destroyed of them destroyed"
global_route -end_incremental -allow_congestion -verbose

# The clock tree's upper nets lose their non-default rule before detailed
# routing. Read back from the database in a new session, the rule leaves
# the router with M1 and M2 spacing markers between those nets' buffer
# pins and the supply rails, which it keeps to its last iteration. Taken
# off, the rule costs nothing at sign-off, which holds these nets to the
# LEF's spacing, not to the rule's.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "eco: $ruled nets routed without their non-default rule"

# A pin without an access point (DRT-1231) can stop the router on a net
# that the repair never touched. That net's wires are destroyed and the
# router runs again, three times at most.
proc route_patch {} {
  global build block
  set attempt 1
  while 1 {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $build/reports/13_eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} return

    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$pins eq "" || $attempt >= 3} {
      error $message
    }
    foreach {line pin} $pins {
      if {[string match PIN/* $pin]} {
        set net [[$block findBTerm [string range $pin 4 end]] getNet]
      } else {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 at $pin, wires of [$net getName] destroyed"
    }
    incr attempt
  }
}

# A violation that the router leaves gets its nets' wires destroyed, with
# those of every net with a pin in a window around it, and the router runs
# again, four rounds at most, the window growing by eco_marker_window each
# round. Routing the marker's own net again is not enough, because an M2
# spacing marker between a long net and the batcher's west edge on the top
# comes back after that. A database that still has markers is written
# aside, and the stage fails.
set marker_window [expr {[info exists eco_marker_window] ? $eco_marker_window : 3.0}]

# A repair that the router cannot finish is written aside as
# 13_eco_failed.odb. The stage then fails, unless the level's settings say
# eco_on_markers unrepaired: the routed database then goes on unchanged as
# 13_eco, with its extraction, which the trim stage reads, the stage
# writes so in reports/13_eco_status.txt and in its log, and sign-off
# judges the misses that the repair was meant to close.
proc give_up {reason} {
  global build eco_on_markers level source_stage
  set message "eco: $reason, database written to $build/13_eco_failed.odb"
  if {![info exists eco_on_markers] || $eco_on_markers ne "unrepaired"} {
    error $message
  }
  set channel [open $build/reports/13_eco_status.txt w]
  puts $channel "eco: REPAIR ABANDONED on $level: $reason"
  puts $channel "eco: 13_eco is $source_stage unchanged; the repaired try is 13_eco_failed.odb"
  close $channel
  puts "$message"
  puts "eco: REPAIR ABANDONED, $source_stage goes on unchanged as 13_eco"
  if {$source_stage ne "13_eco"} {
    file copy -force $build/$source_stage.odb $build/13_eco.odb
    file copy -force $build/reports/$source_stage.spef $build/reports/13_eco.spef
  }
  exit 0
}
for {set round 1} {1} {incr round} {
  route_patch
  set markers [detailed_route_num_drvs]
  puts "eco: round $round, $markers violations after detailed route"
  if {$markers == 0} break
  if {$round >= 4} {
    write_db $build/13_eco_failed.odb
    give_up "the router left $markers violations"
  }
  set channel [open $build/reports/13_eco_drc.rpt]
  set report [read $channel]
  close $channel
  set names {}
  foreach {match net_name} [regexp -all -inline {net:(\S+)} $report] {
    lappend names $net_name
  }

  # Nets with a pin near a marker
  set window [expr {$round * $marker_window * $dbu}]
  set boxes {}
  set number {([0-9.]+)}
  foreach {match x1 y1 x2 y2} [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $report] {
    lappend boxes [list [expr {$x1 * $dbu - $window}] [expr {$y1 * $dbu - $window}] \
                        [expr {$x2 * $dbu + $window}] [expr {$y2 * $dbu + $window}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
    }
  }
  set rerouted 0
  foreach net_name [lsort -unique $names] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  if {$rerouted == 0} {
    write_db $build/13_eco_failed.odb
    give_up "$markers violations name no signal net to route again"
  }
  puts "eco: wires of $rerouted nets at the markers destroyed"
}

check_antennas

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database is written first, so that it can be extracted apart, and is
# set aside if the repair fell short.
save_stage 13_eco
extract_stage 13_eco
set after [check_corners after]
report_stage 13_eco
set remaining [concat [violations $after] [check_clocks after]]
# A miss that repair could not close is left to sign-off, which judges the
# database; the stage says so, and fails only on router violations. The
# guards above count in these figures, so a miss here can still pass at
# sign-off by up to a guard's margin.
if {$remaining ne ""} {
  puts "eco: [join $remaining {, }] still missed after repair, left to sign-off"
} else {
  puts "eco: all corners met after repair"
}
