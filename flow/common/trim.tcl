# ============================================================================
# trim.tcl : threshold trim of the last hold misses, one corner a session
# ============================================================================
#
# The ECO stage times both corners in one session. There the SDC's port
# budgets take one reference register for both corners, the one nearest
# the mean clock arrival at both, where sign-off times each corner alone
# against the register nearest that corner's mean. On fetch_ready into the
# batcher the ECO stage so reads setup at SS 7 to 10 ps higher and hold at
# FF 7 to 8 ps lower than sign-off. The window between the two is only
# about 5 ps, which is too narrow for its repair to land inside.
#
# This stage therefore times the routed database as sign-off does, one
# mode and one corner in each openroad session (trim_session.tcl), on the
# ECO stage's extraction. For the worst endpoint under trim_hold_margin at
# FF, in either mode, it times every combination of the R, L and SL
# flavours of the trim_cells cells nearest the endpoint on its worst path:
# hold at FF in both modes and the design's worst setup at SS. It keeps
# the combination whose least slack of the three is largest, if that is
# larger than now, and changes only masters: the flavours share their
# footprints and pins, so no wire moves. Up to trim_rounds endpoints are
# trimmed so. A level that sets trim_setup_margin has its worst endpoint
# under that setup margin at SS trimmed the same way first, since the ECO
# stage's own threshold swaps stopped on a router callback (signal 11 in
# GlobalRouter::addDirtyNet, from swapMaster) on the batcher's routed
# database. A level that sets trim_setup_paths has every cell on the paths
# under that setup margin made SLVT before the rounds. A level that sets
# none of these margins passes its ECO database on unchanged.

source flow/common/procs.tcl

set source_stage 13_eco
set work $build/trim
file mkdir $work

if {![info exists trim_hold_margin] && ![info exists trim_setup_margin] && ![info exists trim_setup_paths]} {
  read_db $build/$source_stage.odb
  puts "trim: no trim margin set for $level, $source_stage written on unchanged"
  write_db $build/13_trim.odb
  exit 0
}

set spef $build/reports/$source_stage.spef
if {![file exists $spef]} {
  error "trim: no extraction of $source_stage at $spef"
}

# Sessions run side by side, each on a share of this run's threads, and
# each as a pipe (opened for writing, since its output goes to its log),
# whose close waits for it and fails on its exit code.
proc run_sessions {database sessions} {
  global work spef
  set threads [expr {max(1, [ord::thread_count] / [llength $sessions])}]
  set running {}
  foreach session $sessions {
    lassign $session mode corner task input
    set label ${mode}_${corner}_$task
    set ::env(TRIM_DB)     $database
    set ::env(TRIM_SPEF)   $spef
    set ::env(TRIM_MODE)   $mode
    set ::env(TRIM_CORNER) $corner
    set ::env(TRIM_TASK)   $task
    set ::env(TRIM_IN)     $input
    set ::env(TRIM_OUT)    $work/$label.result
    file delete -force $work/$label.result
    set pipe [open "|openroad -no_init -no_splash -exit -threads $threads flow/common/trim_session.tcl >& $work/$label.log" w]
    lappend running $pipe $label
  }
  set failed {}
  foreach {pipe label} $running {
    if {[catch {close $pipe}]} {
      lappend failed $label
    }
  }
  set results {}
  foreach {pipe label} $running {
    if {$label in $failed || ![file exists $work/$label.result]} {
      error "trim: session $label failed, see $work/$label.log"
    }
    set channel [open $work/$label.result]
    lappend results [read $channel]
    close $channel
  }
  return $results
}

proc report_database {database label} {
  lassign [run_sessions $database {
      {func SS report {}} {func FF report {}} {scan_shift FF report {}} {func TT report {}}}] \
    func_ss func_ff shift_ff func_tt
  set figures [dict create \
    setup_ss [dict get $func_ss setup] setup_tt [dict get $func_tt setup] \
    hold_ff [dict get $func_ff hold] hold_tt [dict get $func_tt hold] \
    shift_hold_ff [dict get $shift_ff hold]]
  dict with figures {
    puts [format "trim: %-6s func setup SS %7.1f ps TT %7.1f ps  func hold FF %7.1f ps TT %7.1f ps  scan_shift hold FF %7.1f ps" \
      $label $setup_ss $setup_tt $hold_ff $hold_tt $shift_hold_ff]
  }
  return $figures
}

set database $build/$source_stage.odb
file copy -force $database $work/current.odb
set database $work/current.odb
set before [report_database $database before]

read_db $database
set block [ord::get_db_block]
set trimmed {}

# A level that sets trim_setup_paths (ps) first has every trimmable cell on
# each path under that setup margin at SS made SLVT, and the hold trims of
# the rounds below then judge the result.
if {[info exists trim_setup_paths]} {
  lassign [run_sessions $database {{func SS setup_paths {}}}] swaps
  dict for {name master} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  puts "trim: setup paths under $trim_setup_paths ps at SS, [dict size $swaps] cells made SLVT"
  write_db $database
  report_database $database paths
}
for {set round 1} {$round <= $trim_rounds} {incr round} {
  # The worst endpoint under the setup margin at SS, or else under the hold
  # margin in either mode
  set sources {}
  set margin_text ""
  if {[info exists trim_setup_margin]} {
    set sources [run_sessions $database {{func SS find_setup {}}}]
    set margin_text "$trim_setup_margin ps of setup"
  }
  if {[info exists trim_hold_margin] && ([llength $sources] == 0 || [dict size [lindex $sources 0]] == 0)} {
    set sources [run_sessions $database {{func FF find {}} {scan_shift FF find {}}}]
    set margin_text "$trim_hold_margin ps of hold"
  }
  set worst ""
  foreach found $sources {
    dict for {endpoint entry} $found {
      lassign $entry slack cells
      if {$endpoint in $trimmed || $cells eq ""} continue
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $endpoint $slack $cells]
      }
    }
  }
  if {$worst eq ""} {
    puts "trim: round $round, no endpoint under $margin_text with cells to trim"
    break
  }
  lassign $worst endpoint slack cells
  puts "trim: round $round, $endpoint at [format %.1f $slack] ps, cells $cells"

  # Every combination in both modes at FF and at SS
  set input $work/round_$round.cells
  set channel [open $input w]
  puts $channel [list $endpoint $cells]
  close $channel
  lassign [run_sessions $database [list \
      [list func FF evaluate $input] [list scan_shift FF evaluate $input] [list func SS evaluate $input]]] \
    func_hold shift_hold func_setup

  set now {}
  foreach name $cells {
    regexp {_ASAP7_75t_(R|L|SL)$} [[[$block findInst $name] getMaster] getName] -> flavour
    lappend now $flavour
  }
  # A combination that lowers the design's worst hold in a mode below the
  # endpoint's own, or below today's, hurts another endpoint and is left out.
  set best ""
  set current ""
  dict for {choice setup_entry} $func_setup {
    set setup [dict get $setup_entry setup]
    set hold [expr {min([dict get $func_hold $choice hold], [dict get $shift_hold $choice hold])}]
    set least [expr {min($setup, $hold)}]
    if {$choice eq $now} {
      set current $least
    }
    set harmless 1
    foreach table [list $func_hold $shift_hold] {
      set floor [expr {min([dict get $table $now worst_hold], [dict get $table $choice hold]) - 0.05}]
      if {[dict get $table $choice worst_hold] < $floor} {
        set harmless 0
      }
    }
    if {!$harmless} continue
    if {$best eq "" || $least > [lindex $best 1]} {
      set best [list $choice $least $setup $hold]
    }
  }
  if {$current eq ""} {
    error "trim: present flavours $now of $cells were not timed"
  }
  lassign $best choice least setup hold
  if {$best eq "" || $choice eq $now || $least <= $current} {
    puts "trim: round $round, no combination better than the present one ([format %.1f $current] ps)"
    lappend trimmed $endpoint
    continue
  }
  foreach name $cells flavour $choice {
    set inst [$block findInst $name]
    set master [flavour_master [[$inst getMaster] getName] $flavour]
    if {$master ne [[$inst getMaster] getName]} {
      puts "trim: $name [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts [format "trim: round %d, flavours %s: least slack %.1f ps (setup %.1f, hold %.1f), was %.1f ps" \
    $round $choice $least $setup $hold $current]
  write_db $database
  lappend trimmed $endpoint
}

set after [report_database $database after]
file copy -force $database $build/13_trim.odb
puts "stage 13_trim written to $build/13_trim.odb"
