# ============================================================================
# partition_budgets.tcl : partition port budgets against flat timing
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode       [setting MODE func]
set corner     [setting CORNER SS]
set top        [setting FLAT_TOP probe_engine]
set netlists   [setting FLAT_NETLISTS ""]
set parasitics [setting FLAT_PARASITICS ""]
set sdc        [setting FLAT_SDC flow/$top/$mode.sdc]
set clocks     [setting FLAT_CLOCKS propagated]
set reports    [setting BUDGETS_REPORTS build/checks/budgets]
set kit        $::env(FLOW_HOME)/platforms/asap7
set nldm       $kit/lib/NLDM
set sequential [setting FLAT_SEQUENTIAL_LIBERTY $nldm]
set macros     {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set label      "budgets: $mode $corner"

file mkdir $reports
set report $reports/${mode}_$corner.rpt

proc fail {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
# STA-1212 is the kit's known timing group on an output port.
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
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the session's time unit is not 1 ps"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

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

set instances [get_cells -quiet -filter "ref_name =~ probe_*"]
foreach partition {probe_bank probe_batcher} {
  if {![llength [get_cells -quiet -filter "ref_name == $partition"]]} {
    fail "no instance of $partition in $top"
  }
}
foreach cell $instances {
  if {[get_property $cell is_hierarchical] ne "1"} {
    fail "[get_full_name $cell] is linked to a model, not to its netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each entry is INSTANCE=FILE, with the top under its own name. {corner} in
# a file name stands for the corner.
set annotated {}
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
  lappend annotated $instance
}
foreach instance $instances {
  set name [get_full_name $instance]
  if {[llength $parasitics] && $name ni $annotated} {
    fail "no parasitics for $name"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# The figures take no credit for the clock path that the top and the
# partition share, because neither side's budget may count on it. Flat
# timing keeps that credit.
sta::set_crpr_enabled 0
sta::find_requireds

# ----------------------------------------------------------------------------
# Partition constraints
# ----------------------------------------------------------------------------

# Each partition's SDC is read in an interpreter of its own, where the port
# queries and delays are recorded and the rest is passed over. A command
# that is not known here stops the check, so no budget is missed.
proc read_budgets {file} {
  global budget_record
  set budget_record [dict create ports {} delays {} periods {} uncertainty {} clock_ports {}]
  set reader [interp create]
  $reader eval {rename unknown {}; proc unknown {args} {error "unknown command [lindex $args 0]"}}
  foreach command {get_ports all_inputs all_outputs create_clock set_clock_uncertainty
                   at_mean_arrival set_input_delay set_output_delay source} {
    $reader alias $command budget_$command
  }
  foreach command {get_clocks} {
    $reader alias $command budget_names
  }
  foreach command {get_lib_cells set_timing_derate set_case_analysis set_driving_cell set_load} {
    $reader alias $command budget_ignore
  }
  if {![file exists $file]} {
    fail "constraints $file do not exist"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    fail "cannot read $file: $message"
  }

  # Port groups are named after the SDC's variables.
  set names {}
  foreach variable [$reader eval {info globals}] {
    if {[$reader eval [list array exists ::$variable]]} continue
    set value [$reader eval [list set ::$variable]]
    if {[dict exists $budget_record ports $value]} {
      dict set names $value $variable
    }
  }
  interp delete $reader
  dict set budget_record names $names
  return $budget_record
}

proc budget_ignore {args} {}

proc budget_names {args} {
  return [lindex $args end]
}

proc budget_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "sources $file"
  }
}

proc budget_get_ports {args} {
  global budget_record
  set filter ""
  if {[lindex $args 0] eq "-filter"} {
    set filter [lindex $args 1]
    set args [lrange $args 2 end]
  }
  if {[llength $args] != 1} {
    error "get_ports $args"
  }
  set token ports[dict size [dict get $budget_record ports]]
  dict set budget_record ports $token [list [lindex $args 0] $filter]
  return $token
}

proc budget_all_inputs {} {
  return [budget_get_ports -filter "direction == input" *]
}

proc budget_all_outputs {} {
  return [budget_get_ports -filter "direction == output" *]
}

proc budget_create_clock {args} {
  global budget_record
  set options [dict create -name "" -period ""]
  foreach {option value} [lrange $args 0 end-1] {
    if {![dict exists $options $option]} {
      error "create_clock $option"
    }
    dict set options $option $value
  }
  set source [lindex $args end]
  if {![dict exists $budget_record ports $source]} {
    error "create_clock on $source"
  }
  dict set budget_record periods [dict get $options -name] [dict get $options -period]
  dict lappend budget_record clock_ports {*}[lindex [dict get $budget_record ports $source] 0]
}

proc budget_set_clock_uncertainty {side value clocks} {
  global budget_record
  foreach clock $clocks {
    dict set budget_record uncertainty $clock [string trimleft $side -] $value
  }
}

# The reference stands for the register that at_mean_arrival names in the
# partition's own session.
proc budget_at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin mean_arrival]
}

proc budget_set_input_delay {args} {
  budget_delay input {*}$args
}

proc budget_set_output_delay {args} {
  budget_delay output {*}$args
}

proc budget_delay {direction args} {
  global budget_record
  set clock ""
  set reference ""
  set sides {max min}
  # A negative delay (the bank's output hold budget, -min -50) is a value,
  # not an option.
  while {[string match -* [lindex $args 0]] && ![string is double -strict [lindex $args 0]]} {
    set args [lassign $args option]
    switch -- $option {
      -clock         { set args [lassign $args clock] }
      -reference_pin { set args [lassign $args reference] }
      -max           { set sides max }
      -min           { set sides min }
      default        { error "set_${direction}_delay $option" }
    }
  }
  lassign $args value ports
  if {[llength $args] != 2 || ![dict exists $budget_record ports $ports]} {
    error "set_${direction}_delay $args"
  }
  if {$reference ne "mean_arrival"} {
    error "set_${direction}_delay on [lindex [dict get $budget_record ports $ports] 0] is not referenced to the mean clock arrival"
  }
  foreach side $sides {
    dict lappend budget_record delays [list $direction $side $value $clock $ports]
  }
}

# ----------------------------------------------------------------------------
# Budgets at each instance
# ----------------------------------------------------------------------------

# Each entry of BUDGETS_SDCS is PARTITION=FILE, in place of the partition's
# SDC of the mode.
set sdc_files {}
foreach entry [setting BUDGETS_SDCS ""] {
  lassign [split $entry =] partition file
  dict set sdc_files $partition $file
}

set budgets {}
foreach instance $instances {
  set partition [get_property $instance ref_name]
  if {![dict exists $sdc_files $partition]} {
    dict set sdc_files $partition flow/$partition/$mode.sdc
  }
  if {![dict exists $budgets $partition]} {
    dict set budgets $partition [read_budgets [dict get $sdc_files $partition]]
  }
}

# A later delay on the same pin and side replaces an earlier one, as in
# the SDC.
set pin_budgets {}
foreach instance $instances {
  set name   [get_full_name $instance]
  set record [dict get $budgets [get_property $instance ref_name]]
  foreach delay [dict get $record delays] {
    lassign $delay direction side value clock token
    lassign [dict get $record ports $token] patterns filter
    set group [expr {[dict exists $record names $token] ? [dict get $record names $token] : "{$patterns}"}]
    set options {}
    if {$filter ne ""} {
      set options [list -filter $filter]
    }
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet {*}$options $name/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      fail "$group of [get_property $instance ref_name] ($patterns) matches no $direction pin of $name"
    }
    foreach pin $pins {
      dict set pin_budgets $name [get_full_name $pin] $side [list $group $direction $value $clock]
    }
  }

  # Every pin but the clock needs a budget on both sides.
  foreach pin [get_pins $name/*] {
    set pin_name [get_full_name $pin]
    set port [string range $pin_name [string length $name/] end]
    set is_clock 0
    foreach pattern [dict get $record clock_ports] {
      if {[string match $pattern $port]} {
        set is_clock 1
      }
    }
    if {$is_clock} continue
    foreach side {max min} {
      if {![dict exists $pin_budgets $name $pin_name $side]} {
        fail "$pin_name has no $side budget in [dict get $sdc_files [get_property $instance ref_name]]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# Returns {clock edge arrival required} for each path of one side at the
# pin, clock paths or data paths.
proc pin_paths {pin side clock_paths {transitions {rise fall}}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return {}
  }
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ \S+ (\S+) ([v^]) (\(clock)?} [$path tag] -> clock edge is_clock]} continue
      if {($is_clock ne "") != $clock_paths} continue
      lappend found [list $clock $edge [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]]]
    }
    $paths finish
  }
  return $found
}

# The partitions' SDCs give every budget as a delay from the clock arrival
# at the register nearest the mean arrival of the partition's registers
# (at_mean_arrival), the late arrival for a latest input and an earliest
# output, and the early one otherwise. The same register is found here in
# the flat tree, one corner per session as in sign-off.
proc reference_register {name clock} {
  global clock_pins macros label
  set arrivals {}
  foreach clock_pin $clock_pins {
    set pin_name [get_full_name $clock_pin]
    if {![string match $name/* $pin_name]} continue
    if {[get_property [get_cells -of_objects $clock_pin] ref_name] in $macros} continue
    set early {}
    set late  {}
    foreach side {min max} {
      foreach path [pin_paths $clock_pin $side 1 rise] {
        lassign $path path_clock edge time
        if {$path_clock ne $clock || $edge ne "^"} continue
        lappend [expr {$side eq "min" ? "early" : "late"}] $time
      }
    }
    if {[llength $early] && [llength $late]} {
      dict set arrivals $pin_name [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  if {![dict size $arrivals]} {
    fail "no register of $name on $clock"
  }

  set sum 0.0
  dict for {pin_name times} $arrivals {
    set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set nearest ""
  foreach pin_name [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $pin_name] early late
    set off [expr {abs(($early + $late) / 2.0 - $mean)}]
    if {$nearest eq "" || $off < $nearest_off} {
      set nearest     $pin_name
      set nearest_off $off
    }
  }
  lassign [dict get $arrivals $nearest] early late
  puts [format "%s reference %-9s %s mean %6.1f ps over %4d registers, %s early %.1f late %.1f ps" \
    $label $name $clock $mean [dict size $arrivals] $nearest $early $late]
  return [list $early $late]
}

set clock_pins [all_registers -clock_pins]
set references {}
foreach instance $instances {
  set name   [get_full_name $instance]
  set record [dict get $budgets [get_property $instance ref_name]]
  foreach clock [dict keys [dict get $record periods]] {
    dict set references $name $clock [reference_register $name $clock]
  }
}

# ----------------------------------------------------------------------------
# Outside delays
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner only, hold at every corner.
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]

# The net of a partition pin is counted whole to the outside: an input's
# arrival is read at the loads inside the partition, and an output's
# required time at its driver inside.
proc pin_figure {instance pin_name side direction clock} {
  global references budgets
  lassign [dict get $references $instance $clock] early late
  set net [get_nets -quiet $pin_name]
  if {$net eq ""} {
    fail "no net inside $pin_name"
  }
  set ends [get_pins -quiet -of_objects $net -filter "direction == $direction"]
  if {![llength $ends] && $direction eq "output"} {
    fail "no driver inside $pin_name"
  }
  if {![llength $ends]} {
    return unloaded
  }
  set times {}
  set constant 1
  foreach end $ends {
    if {[sta::pin_sim_logic_value $end] ni {0 1}} {
      set constant 0
    }
    foreach path [pin_paths $end $side 0] {
      lassign $path path_clock edge arrival required
      if {$path_clock ne $clock} {
        return "clock $path_clock"
      }
      if {$direction eq "input"} {
        lappend times $arrival
      } elseif {abs($required) < 1e9} {
        lappend times $required
      }
    }
  }
  if {$constant} {
    return constant
  }
  if {![llength $times]} {
    if {$direction eq "output"} {
      set outside_net [get_nets -quiet -of_objects [get_pins $pin_name]]
      if {$outside_net eq "" || [llength [get_pins -quiet -of_objects $outside_net]] < 2} {
        return unloaded
      }
    }
    return untimed
  }

  set record [dict get $budgets [get_property [get_cells $instance] ref_name]]
  set period [dict get $record periods $clock]
  if {$direction eq "input" && $side eq "max"} {
    return [expr {[tcl::mathfunc::max {*}$times] - $late}]
  }
  if {$direction eq "input"} {
    return [expr {[tcl::mathfunc::min {*}$times] - $early}]
  }
  if {$side eq "max"} {
    set uncertainty [dict get $record uncertainty $clock setup]
    return [expr {$period + $early - $uncertainty - [tcl::mathfunc::min {*}$times]}]
  }
  set uncertainty [dict get $record uncertainty $clock hold]
  return [expr {$late + $uncertainty - [tcl::mathfunc::max {*}$times]}]
}

set channel [open $report w]
puts $channel "$label, clocks $clocks, netlists $netlists"
puts $channel "parasitics: [expr {[llength $parasitics] ? $parasitics : {none}}]"
puts $channel "partition constraints: $sdc_files"
puts $channel [format "%-40s %-15s %-5s %10s %8s" pin group check figure budget]

set rows {}
set failures {}
foreach instance $instances {
  set name [get_full_name $instance]
  dict for {pin_name sides} [dict get $pin_budgets $name] {
    foreach check $checks {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      lassign [dict get $sides $side] group direction budget clock
      set figure [pin_figure $name $pin_name $side $direction $clock]
      set key [list $name $group $check]
      if {![dict exists $rows $key]} {
        dict set rows $key [dict create direction $direction budget $budget worst "" pin "" \
          timed 0 constant 0 unloaded 0]
      }
      if {$figure eq "untimed" || [string match "clock *" $figure]} {
        set cause [expr {$figure eq "untimed" ? "no path of $clock" : "a path of [lindex $figure 1], which has no budget"}]
        lappend failures "$name $group $check $pin_name has $cause"
        puts $channel [format "%-40s %-15s %-5s %10s %8s" $pin_name $group $check $figure $budget]
        continue
      }
      if {$figure in {constant unloaded}} {
        dict with rows $key { incr $figure }
        puts $channel [format "%-40s %-15s %-5s %10s %8s" $pin_name $group $check $figure $budget]
        continue
      }
      puts $channel [format "%-40s %-15s %-5s %10.1f %8s" $pin_name $group $check $figure $budget]
      dict with rows $key {
        incr timed
        if {$worst eq "" || ($check eq "setup" && $figure > $worst) || ($check eq "hold" && $figure < $worst)} {
          set worst $figure
          set pin $pin_name
        }
      }
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "%s %-9s %-15s %-3s %-5s %8s %8s %6s %6s %6s  %s" $label instance group dir check \
  worst budget timed const unused pin]
dict for {key row} $rows {
  lassign $key name group check
  dict with row {
    set dir [expr {$direction eq "input" ? "in" : "out"}]
    if {$worst eq ""} {
      puts [format "%s %-9s %-15s %-3s %-5s %8s %8s %6d %6d %6d" $label $name $group $dir $check \
        none $budget $timed $constant $unloaded]
      continue
    }
    puts [format "%s %-9s %-15s %-3s %-5s %8.1f %8s %6d %6d %6d  %s" $label $name $group $dir $check \
      $worst $budget $timed $constant $unloaded $pin]
    if {($check eq "setup" && $worst > $budget) || ($check eq "hold" && $worst < $budget)} {
      lappend failures [format "%s %s %s %.1f ps against a budget of %s ps at %s" \
        $name $group $check $worst $budget $pin]
    }
  }
}

foreach failure $failures {
  puts "$label FAIL $failure"
}
if {[llength $failures]} {
  fail "[llength $failures] misses, every pin in $report"
}
puts "$label PASS"
