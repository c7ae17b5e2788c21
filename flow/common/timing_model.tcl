# ============================================================================
# timing_model.tcl : Liberty model of the routed partition, one corner
# ============================================================================

source flow/common/procs.tcl

set corner $::env(CORNER)

# Only this corner's Liberty is loaded, because with several loaded every
# model gets the slow clock-to-output.
read_db $build/final.odb
read_corner $corner

# Models are written without input drivers, which write_timing_model would
# count into every arc. The clock is propagated, so every arc carries the
# routed tree's latency.
set ::timing_model 1
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through a SPEF that is read back.
# Without the read, the views are written with no wire parasitics, and the
# batcher's slow view reads 113.9 ps of clock insertion instead of
# 160.0 ps. The cuts get the resistances that OpenRCX otherwise leaves out.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
file mkdir $build/views
set spef $build/views/${level}_$corner.spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside while it times the arcs,
# so every arc of the view is underated. That suits the clock-to-output
# arcs, which the top derates as cell delays. The top never derates the
# setup and hold arcs, which are timing checks, so their values are
# rewritten below with this partition's own derates.
set view $build/views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# ----------------------------------------------------------------------------
# Derated setup and hold
# ----------------------------------------------------------------------------

# Margins as write_timing_model defines them, from each input at time 0 to
# the registers behind it, under the SDC's derates: setup is the late data
# arrival less the early clock latency plus the setup time, hold the late
# clock latency less the early data arrival plus the hold time. The worst
# register of each input and edge sets its value, in ps.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set margins [dict create]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                        -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end target_clk_edge] eq "NULL"} continue
      set data  [$path_end data_arrival_time]
      set clock [$path_end target_clk_delay]
      if {[$path_end min_max] eq "max"} {
        set check setup
        set margin [expr {($data - $clock + [$path_end margin]) * 1e12}]
      } else {
        set check hold
        set margin [expr {($clock - $data + [$path_end margin]) * 1e12}]
      }
      set key [list $name $check $edge]
      if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
        dict set margins $key $margin
      }
    }
  }
}

# Every constraint of the view gets its derated margin.
set channel [open $view r]
set lines [split [read $channel] \n]
close $channel
set pin ""
set check ""
set edge ""
set rewritten 0
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail]} {
    set key [list $pin $check $edge]
    if {![dict exists $margins $key]} {
      error "views: no derated $check margin for $edge at $pin"
    }
    set line [format "%s%.5f%s" $head [dict get $margins $key] $tail]
    incr rewritten
  }
  lappend patched $line
}
if {$rewritten != [dict size $margins]} {
  error "views: $rewritten constraints in $view, [dict size $margins] derated margins"
}
set channel [open $view w]
puts -nonewline $channel [join $patched \n]
close $channel
puts "views: $view, $rewritten setup and hold values derated"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The Liberty view's max_clock_tree_path is not the insertion delay of the
# mean flop: at SS the batcher's reads 160.0 ps while its flops' clock pins
# lie 109.5 to 189.9 ps behind its clock pin, 181.6 ps on average (its
# sign-off extraction). The top's tree aims each partition's mean at its
# own registers' mean, so the mean, first and last arrivals are written
# beside the view, in ps from the clock pin. They are underated, as the
# view's clock tree paths are.
unset_timing_derate
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "views: no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $arrival
}
if {![llength $arrivals]} {
  error "views: no register clock pins in $level"
}
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set sorted [lsort -real $arrivals]
set channel [open $build/views/${level}_$corner.clock w]
puts $channel "# generated by flow/common/timing_model.tcl: register clock-pin arrivals of $level, $corner, ps"
puts $channel [format "sinks %d" [llength $arrivals]]
puts $channel [format "mean %.1f" [expr {$sum / [llength $arrivals]}]]
puts $channel [format "min %.1f" [lindex $sorted 0]]
puts $channel [format "max %.1f" [lindex $sorted end]]
close $channel
puts "views: $build/views/${level}_$corner.clock"
