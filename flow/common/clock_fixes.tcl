# ============================================================================
# clock_fixes.tcl : clock and partition-input checks and fixes on a routed
# or globally routed database
# ============================================================================

# Sourced by grt.tcl, ahead of detailed routing, and by eco.tcl on the
# routed database. The caller sets fix_label, which names the new buffers
# and prefixes the log lines.
if {![info exists fix_label]} {
  set fix_label fix
}

# ----------------------------------------------------------------------------
# Clock checks
# ----------------------------------------------------------------------------

# A level may set eco_port_skew {clock early_ps cell}: registers on port
# paths whose clock arrives more than early_ps before the mean arrival of
# the clock's registers, at the slow corner, get a buffer of cell ahead of
# their clock pins. It may also set eco_clock_slew {limit_ps cell}: a
# register clock pin whose slow-corner slew is over limit_ps gets a buffer
# of cell placed beside it. Both figures are late arrivals and slews at
# SS, with the SDC's derates, so they stand a few per cent above the same
# figures without derates.

# Flip-flops of a clock, as odb instances
proc clock_registers {clock} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend found $inst
  }
  return [lsort -unique $found]
}

# Registers on port paths: fed from a data input or feeding an output.
# Clock, scan and test ports are left out, and so are the reset ports
# unless the level lists them in port_register_resets. Sign-off counts the
# registers behind the reset ports as port registers.
proc port_registers {clock} {
  global port_register_resets
  set excluded {clk scan_en test_mode scan_in*}
  foreach port {rst_n reg_rst_n} {
    if {![info exists port_register_resets] || [lsearch -exact $port_register_resets $port] < 0} {
      lappend excluded $port
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set kept 1
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set kept 0
      }
    }
    if {$kept} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
    lappend names [[$iterm getInst] getName]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs timing] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
    lappend names [[$iterm getInst] getName]
  }
  set registers [clock_registers $clock]
  set chosen {}
  foreach inst $registers {
    dict set chosen [$inst getName] 0
  }
  set found {}
  foreach name [lsort -unique $names] {
    if {[dict exists $chosen $name]} {
      lappend found [[ord::get_db_block] findInst $name]
    }
  }
  return $found
}

proc clock_pin_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Port registers more than early_ps before the mean, as {inst arrival}
proc early_port_registers {} {
  global eco_port_skew
  lassign $eco_port_skew clock early_ps cell
  set total 0.0
  set registers [clock_registers $clock]
  foreach inst $registers {
    set total [expr {$total + [clock_pin_arrival $inst]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set early {}
  foreach inst [port_registers $clock] {
    set arrival [clock_pin_arrival $inst]
    if {$arrival < $mean - $early_ps} {
      lappend early [list $inst $arrival]
    }
  }
  return [list $mean $early]
}

# Port registers more than late_ps after the mean, as {inst arrival}, where
# eco_port_skew gives late_ps as its fourth value
proc late_port_registers {} {
  global eco_port_skew
  lassign $eco_port_skew clock early_ps cell late_ps
  if {$late_ps eq ""} {
    return [list 0.0 {}]
  }
  set total 0.0
  set registers [clock_registers $clock]
  foreach inst $registers {
    set total [expr {$total + [clock_pin_arrival $inst]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set late {}
  foreach inst [port_registers $clock] {
    set arrival [clock_pin_arrival $inst]
    if {$arrival > $mean + $late_ps} {
      lappend late [list $inst $arrival]
    }
  }
  return [list $mean $late]
}

# Clock nets that drive registers of a clock, as a dict of net name to
# {mean arrival, register count, x, y} with the registers' centroid in
# database units
proc leaf_clock_nets {clock} {
  set sums [dict create]
  foreach inst [clock_registers $clock] {
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    dict lappend sums [[$iterm getNet] getName] [list [clock_pin_arrival $inst] $x $y]
  }
  set leaves [dict create]
  dict for {net_name entries} $sums {
    set arrival 0.0
    set x 0.0
    set y 0.0
    foreach entry $entries {
      set arrival [expr {$arrival + [lindex $entry 0]}]
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $entries]
    dict set leaves $net_name [list [expr {$arrival / $count}] $count [expr {$x / $count}] [expr {$y / $count}]]
  }
  return $leaves
}

# Register clock pins over the slew limit, as odb iterms
proc slow_clock_pins {} {
  global eco_clock_slew
  lassign $eco_clock_slew limit_ps cell
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $limit_ps} {
      lappend found [sta::sta_to_db_pin $pin]
    }
  }
  return $found
}

# Partition data inputs over the slew limit, as odb iterms. A partition's
# view sets no slew limit on its pins, so repair_design leaves them alone,
# and flat timing showed the batcher's buffers behind a 1 ns input slew
# 505 ps slower than the view did.
proc slow_partition_inputs {} {
  global eco_input_slew partition_levels
  lassign $eco_input_slew limit_ps cell
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch -exact $partition_levels [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit_ps} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc check_clocks {label} {
  global eco_port_skew eco_clock_slew eco_input_slew
  set found {}
  if {[info exists eco_port_skew]} {
    lassign [early_port_registers] mean early
    puts [format "$::fix_label: %-6s %d port registers of %s more than %s ps before the mean of %.1f ps" \
      $label [llength $early] [lindex $eco_port_skew 0] [lindex $eco_port_skew 1] $mean]
    if {[llength $early] > 0} { lappend found port_skew }
    lassign [late_port_registers] mean late
    if {[lindex $eco_port_skew 3] ne ""} {
      puts [format "$::fix_label: %-6s %d port registers of %s more than %s ps after the mean of %.1f ps" \
        $label [llength $late] [lindex $eco_port_skew 0] [lindex $eco_port_skew 3] $mean]
    }
    if {[llength $late] > 0} { lappend found port_late }
  }
  if {[info exists eco_input_slew]} {
    set slow [slow_partition_inputs]
    puts [format "$::fix_label: %-6s %d partition inputs over %s ps of slew" \
      $label [llength $slow] [lindex $eco_input_slew 0]]
    if {[llength $slow] > 0} { lappend found input_slew }
  }
  if {[info exists eco_clock_slew]} {
    set slow [slow_clock_pins]
    puts [format "$::fix_label: %-6s %d register clock pins over %s ps of slew" \
      $label [llength $slow] [lindex $eco_clock_slew 0]]
    if {[llength $slow] > 0} { lappend found clock_slew }
  }
  return $found
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}

# A buffer of cell ahead of the given load pins (odb iterms) of their net,
# at location {x y} in um, made in the database directly. The resizer's
# insert_buffer legalizes a buffer with a single load at once, and in a
# session with global-route parasitics it stopped there on a floating-point
# exception in the legalizer. The stages legalize every new buffer after.
proc add_buffer {cell iterms location prefix} {
  global dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "$::fix_label: no master $cell"
  }
  set net [[lindex $iterms 0] getNet]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_${index}_net"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
  lassign $location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${prefix}_${index}_net"]
  $output setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Clock fixes come first, so that timing repair sees the new arrivals.
# Early port registers get a buffer ahead of their clock pins, one for each
# clock net, at the centroid of those pins. A slow clock pin gets a buffer
# beside it, which drives only that pin.
# Returns the number of buffers added.
proc repair_clocks {repairs} {
  global eco_port_skew eco_clock_slew eco_input_slew
  set clock_buffers 0
  # A late port register moves to the nearest leaf net, within 25 um, whose
  # registers are clocked within 20 ps of the mean and which drives fewer
  # than 32 of them. Without one, it moves one level up its own tree, onto
  # the net that drives its leaf buffer. Only plain buffers are climbed,
  # never a clock gate or a port.
  if {"port_late" in $repairs} {
    for {set round 1} {$round <= 2} {incr round} {
      lassign [late_port_registers] mean late
      if {[llength $late] == 0} break
      set leaves [leaf_clock_nets [lindex $eco_port_skew 0]]
      set moved 0
      foreach pair $late {
        set register [lindex $pair 0]
        set iterm [$register findITerm CLK]
        set leaf [$iterm getNet]
        set name [$register getName]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 25000
        foreach {net_name entry} $leaves {
          lassign $entry arrival count net_x net_y
          if {$net_name eq [$leaf getName] || $count >= 32} continue
          if {abs($arrival - $mean) > 20} continue
          set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
          if {$distance < $best_distance} {
            set best $net_name
            set best_distance $distance
          }
        }
        if {$best ne ""} {
          set target [[ord::get_db_block] findNet $best]
        } else {
          set driver ""
          foreach other [$leaf getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
          if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "$::fix_label: $name left on its leaf, no buffer drives it"
            continue
          }
          set target [[$driver findITerm A] getNet]
          if {$target eq "NULL" || [$target getSigType] ne "CLOCK"} {
            puts "$::fix_label: $name left on its leaf, its buffer's input is no clock net"
            continue
          }
        }
        $iterm disconnect
        $iterm connect $target
        incr moved
        puts "$::fix_label: $name moved from [$leaf getName] to [$target getName]"
      }
      puts "$::fix_label: round $round, $moved of [llength $late] late port registers moved"
      if {$moved == 0} break
    }
  }
  if {"port_skew" in $repairs || "port_late" in $repairs} {
    lassign $eco_port_skew clock early_ps cell
    # Two rounds at most: a register still early after one buffer gets a
    # second one.
    for {set round 1} {$round <= 2} {incr round} {
      lassign [early_port_registers] mean early
      if {[llength $early] == 0} break
      set by_net [dict create]
      foreach pair $early {
        set iterm [[lindex $pair 0] findITerm CLK]
        dict lappend by_net [[$iterm getNet] getName] $iterm
      }
      dict for {net_name iterms} $by_net {
        add_buffer $cell $iterms [centroid $iterms] ${::fix_label}_skew_buf
        incr clock_buffers
      }
      puts "$::fix_label: round $round, [llength $early] early port registers on [dict size $by_net] clock nets delayed"
    }
  }
  if {"clock_slew" in $repairs} {
    lassign $eco_clock_slew limit_ps cell
    # A port register keeps its place on the tree, because its buffer would
    # clock it about 50 ps late, past the port skew limit of 45.5 ps (53.2 ps
    # at u_reorder_buffer.u_retire.result_row_id[5]). This guard of the slew
    # at SS stands below sign-off's limit on the clock pins.
    set ports {}
    if {[info exists eco_port_skew]} {
      foreach inst [port_registers [lindex $eco_port_skew 0]] {
        dict set ports [$inst getName] 1
      }
    }
    foreach iterm [slow_clock_pins] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $ports [[$iterm getInst] getName]]} {
        puts "$::fix_label: $name left on its leaf, a port register"
        continue
      }
      add_buffer $cell [list $iterm] [centroid [list $iterm]] ${::fix_label}_slew_buf
      incr clock_buffers
      puts "$::fix_label: $name gets a clock buffer of its own"
    }
  }
  if {"input_slew" in $repairs} {
    lassign $eco_input_slew limit_ps cell
    foreach iterm [slow_partition_inputs] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      add_buffer $cell [list $iterm] [centroid [list $iterm]] ${::fix_label}_input_buf
      incr clock_buffers
      puts "$::fix_label: $name gets a buffer beside it"
    }
  }
  return $clock_buffers
}
