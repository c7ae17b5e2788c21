# ============================================================================
# trim_session.tcl : one mode and one corner of the threshold trim
# ============================================================================
#
# Run by trim.tcl in an openroad of its own, with the environment:
#   TRIM_DB      database to time
#   TRIM_SPEF    its extracted parasitics
#   TRIM_MODE    func or scan_shift (the SDC of flow/LEVEL)
#   TRIM_CORNER  SS, TT or FF, the only corner loaded, as in sign-off
#   TRIM_TASK    find: write the endpoints under the hold margin, with
#                  the trimmable cells of each one's worst path
#                find_setup: the same for the setup margin
#                setup_paths: make SLVT every trimmable cell but the flops
#                  on the paths under the path margin, pass by pass, and
#                  write the cells with their new masters
#                evaluate: time every threshold flavour combination of the
#                  cells in TRIM_IN, and write the slacks
#                report: write the worst setup and hold slack
#   TRIM_IN      for evaluate: a Tcl list {endpoint {instance ...}}
#   TRIM_OUT     result file, a Tcl dict

source flow/common/procs.tcl

set corner $::env(TRIM_CORNER)
set mode   $::env(TRIM_MODE)
set task   $::env(TRIM_TASK)

# The parasitics come before the SDC, whose port budgets take as reference
# the register nearest the mean clock arrival when it is read. With the SDC
# first, that register is chosen on the tree without its wires, 26 ps away
# from sign-off's choice at FF.
read_db $::env(TRIM_DB)
read_corner $corner
read_spef $::env(TRIM_SPEF)
set ::clock_tree_built 1
read_sdc flow/$level/$mode.sdc

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Cells of a path that have threshold twins, nearest the endpoint first,
# neither on a clock net nor a partition or macro
proc trimmable_cells {path_end limit} {
  set found {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {$name in $found} continue
    if {[[$inst getMaster] isBlock]} continue
    if {[flavour_master [[$inst getMaster] getName] R] eq ""} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    lappend found $name
    if {[llength $found] >= $limit} break
  }
  return $found
}

# Slack of the endpoint's worst path; an endpoint that this mode does not
# time reads as the design's worst.
proc endpoint_slack {pin_name side} {
  set ends [find_timing_paths -to [get_pins $pin_name] -path_delay $side -group_path_count 1]
  if {$ends eq ""} {
    return [sta::worst_slack -$side]
  }
  return [ps [[lindex $ends 0] slack]]
}

set result [dict create]
switch $task {
  find {
    # Hold misses and near misses at this corner, worst first
    set margin $trim_hold_margin
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      set pin [[$path_end path] pin]
      set endpoint [sta::get_full_name $pin]
      dict set result $endpoint [list [ps [$path_end slack]] [trimmable_cells $path_end $trim_cells]]
    }
  }
  find_setup {
    # Setup misses and near misses at this corner, worst first
    foreach path_end [find_timing_paths -path_delay max -slack_max $trim_setup_margin \
                        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      set pin [[$path_end path] pin]
      set endpoint [sta::get_full_name $pin]
      dict set result $endpoint [list [ps [$path_end slack]] [trimmable_cells $path_end $trim_cells]]
    }
  }
  setup_paths {
    # Every trimmable cell of each path under the margin, until no path
    # under it has one left
    for {set pass 1} {$pass <= 10} {incr pass} {
      set swapped 0
      foreach path_end [find_timing_paths -path_delay max -slack_max $trim_setup_paths \
                          -group_path_count 50 -endpoint_path_count 1] {
        foreach name [trimmable_cells $path_end 1000] {
          set inst [[ord::get_db_block] findInst $name]
          set master [[$inst getMaster] getName]
          if {[string match *DFF* $master] || [string match SDF* $master]} continue
          set twin [flavour_master $master SL]
          if {$twin eq "" || $twin eq $master} continue
          replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
          dict set result $name $twin
          incr swapped
        }
      }
      puts [format "trim: setup paths, pass %d, %d cells made SLVT, setup %.1f ps" \
        $pass $swapped [sta::worst_slack -max]]
      if {$swapped == 0} break
    }
  }
  evaluate {
    lassign [read [open $::env(TRIM_IN)]] endpoint cells
    set flavours {R L SL}
    set masters {}
    foreach name $cells {
      lappend masters [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
    set count [expr {int(pow([llength $flavours], [llength $cells]))}]
    for {set index 0} {$index < $count} {incr index} {
      set choice {}
      set code $index
      foreach name $cells master $masters {
        set flavour [lindex $flavours [expr {$code % [llength $flavours]}]]
        set code [expr {$code / [llength $flavours]}]
        replace_cell [get_cells $name] [lindex [get_lib_cells */[flavour_master $master $flavour]] 0]
        lappend choice $flavour
      }
      if {$corner eq "SS"} {
        dict set result $choice [list setup [sta::worst_slack -max]]
      } else {
        dict set result $choice [list hold [endpoint_slack $endpoint min] worst_hold [sta::worst_slack -min]]
      }
    }
    foreach name $cells master $masters {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
  }
  report {
    dict set result setup [sta::worst_slack -max]
    dict set result hold [sta::worst_slack -min]
  }
  default {
    error "trim: unknown task $task"
  }
}

set channel [open $::env(TRIM_OUT) w]
puts $channel $result
close $channel
puts "trim: $mode $corner $task written to $::env(TRIM_OUT)"
