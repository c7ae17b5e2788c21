# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/common/procs.tcl

if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}

open_clocked_stage 12_route
set_routing_layers -signal M2-$top_routing -clock M4-$top_routing
file mkdir $build/reports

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

# ----------------------------------------------------------------------------
# Extraction and checks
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

extract_stage 12_route
set before [check_corners before]
set repairs [violations $before]

if {$repairs eq ""} {
  puts "eco: no violation on 12_route, database written unchanged"
  save_stage 13_eco
  exit
}
if {[info exists eco_repair] && !$eco_repair} {
  puts "eco: [join $repairs {, }] left to sign-off, repair is off for $level in its settings"
  save_stage 13_eco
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

# The nets that repair changes are estimated on their global routes, and
# every other net keeps its extracted parasitics.
# The stored guides can miss pins of nets that the repair at global route
# changed after its last routing pass (RSZ-0074 on the top), so the guides
# are made anew before the incremental session. The detailed wires stay.
est::set_parasitics_src detailed_routing
global_route -allow_congestion
global_route -start_incremental

# Some short nets on the top have guides that the resizer cannot follow to
# every pin (RSZ-0074, found route to 1 pins, expected 2). Such a net is
# held with dont_touch for the rest of the repair and the command runs
# again. The holds are released before the database is written.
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

if {"limits" in $repairs} {
  repair_step repair_design
}
if {"setup" in $repairs} {
  repair_step repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
}

# The scan pins are freed for hold repair, as in the flow's earlier stages.
if {"hold" in $repairs} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_step repair_timing -hold -setup_margin 5 -hold_margin 5 -verbose
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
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

# The incremental global route destroys the wires of the nets that it
# reroutes and hands their tracks back, so it runs before the other changed
# nets lose theirs. Every routed wire around the patch is a blockage, and
# a patch of 296 hold buffers in the bank left one M2 edge over capacity.
# Congestion is allowed here because the detailed router settles such
# edges, and its violation count decides the stage.
global_route -end_incremental -allow_congestion -verbose

# Wires of other nets whose pins changed or moved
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
puts "eco: $changed nets changed, $destroyed of them kept wires past the global route"

# A pin without an access point (DRT-1231) can stop the router on a net
# that the repair never touched. That net's wires are destroyed and the
# router runs again, three times at most.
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
  if {!$failed} break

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

check_antennas

set markers [detailed_route_num_drvs]
puts "eco: $markers violations after detailed route"
if {$markers > 0} {
  error "eco: the router left $markers violations"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database is written first, so that it can be extracted apart, and is
# set aside if the repair fell short.
save_stage 13_eco
extract_stage 13_eco
set after [check_corners after]
report_stage 13_eco
set remaining [violations $after]
if {$remaining ne ""} {
  file rename -force $build/13_eco.odb $build/13_eco_failed.odb
  error "eco: [join $remaining {, }] still violated, database moved to $build/13_eco_failed.odb"
}
puts "eco: all corners met after repair"
