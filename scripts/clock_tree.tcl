# ============================================================================
# clock_tree.tcl : flat clock skew, insertion delay and slew
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode        [setting MODE func]
set corner      [setting CORNER SS]
set top         [setting FLAT_TOP probe_engine]
set netlists    [setting FLAT_NETLISTS ""]
set parasitics  [setting FLAT_PARASITICS ""]
set sdc         [setting FLAT_SDC flow/$top/$mode.sdc]
set kit         $::env(FLOW_HOME)/platforms/asap7
set nldm        $kit/lib/NLDM
set sequential  [setting FLAT_SEQUENTIAL_LIBERTY $nldm]
set macros      {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set label       "clock_tree: $mode $corner"

# Limits at every corner, in ps
set slew_limit  60.0
set skew_limit  45.0

proc fail {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
suppress_msg 1212
foreach flavor {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $sequential/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

if {![llength $netlists]} {
  fail "no netlists given"
}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    fail "netlist $netlist does not exist"
  }
  read_verilog $netlist
}
link_design $top

foreach entry $parasitics {
  lassign [split $entry =] instance file
  set file [string map [list "{corner}" $corner] $file]
  if {![file exists $file]} {
    fail "parasitics $file do not exist"
  }
  if {$instance eq $top} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Sinks are the clock pins of flops and macros. Before the tree is built
# they hang on the clk net of their level, so any such sink fails the run.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks $pin
}
if {![llength $sinks]} {
  fail "no register clock pins"
}

set untreed {}
foreach pin $sinks {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[lindex [split $net /] end] eq "clk"} {
    dict lappend untreed [expr {[string first / $net] < 0 ? $top : [lindex [split $net /] 0]}] $pin
  }
}
if {[dict size $untreed]} {
  dict for {level pins} $untreed {
    puts "$label [llength $pins] sinks of $level hang on its clk port net"
  }
  fail "no clock tree in [join [dict keys $untreed] {, }]"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Late arrivals at the sinks, grouped by level instance. Skew is the spread
# of late arrivals over both levels together.
set arrivals {}
foreach pin $sinks {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set level [expr {[string first / $cell] < 0 ? $top : [lindex [split $cell /] 0]}]
  dict lappend arrivals $level [get_property $pin arrival_max_rise]
}

set all {}
dict for {level values} $arrivals {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%s %-10s %6d sinks  insertion min %6.1f  mean %6.1f  max %6.1f ps" \
    $label $level [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  lappend all {*}$values
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts [format "%s skew %.1f ps over %d sinks, limit %.1f ps" $label $skew [llength $all] $skew_limit]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Every pin on the clock network, found by walking from the clock ports
# through buffers, inverters and the clock gate to the sinks
set network {}
set nets [get_nets clk]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [sta::net_load_pins $net] {
      set name [get_full_name $pin]
      if {[dict exists $network $name]} continue
      dict set network $name $pin
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] ne "input"} continue
      if {![regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set network [get_full_name $output] $output
        lappend next [get_nets -of_objects $output]
      }
    }
  }
  set nets $next
}

set worst_slew 0.0
set worst_pin  ""
set over       0
set over_pins  {}
dict for {name pin} $network {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  $name
  }
  if {$slew > $slew_limit} {
    incr over
    lappend over_pins [list $slew $name]
  }
}
puts [format "%s worst clock slew %.1f ps at %s, %d of %d pins over %.1f ps" \
  $label $worst_slew $worst_pin $over [dict size $network] $slew_limit]

# Pins over the limit by level, with the three worst of each
set over_levels {}
foreach entry [lsort -real -decreasing -index 0 $over_pins] {
  set name [lindex $entry 1]
  set level probe_engine
  regexp {^(u_[a-z]+[0-9]*)/} $name -> level
  dict lappend over_levels $level $entry
}
dict for {level entries} $over_levels {
  puts [format "%s %-12s %5d clock pins over %.1f ps" $label $level [llength $entries] $slew_limit]
  foreach entry [lrange $entries 0 2] {
    puts [format "%s   %6.1f ps at %s" $label {*}$entry]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$over > 0} {
  fail [format "%d clock pins over %.1f ps of slew, worst %.1f ps" $over $slew_limit $worst_slew]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.1f ps" $skew $skew_limit]
}
puts "$label PASS"
