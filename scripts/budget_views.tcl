# ============================================================================
# budget_views.tcl : partition budget SDC and table for hand-off
# ============================================================================

set level   $::env(BUDGET_LEVEL)
set lef     $::env(BUDGET_LEF)
set liberty $::env(BUDGET_LIBERTY)
set sources $::env(BUDGET_SDCS)
set output  $::env(BUDGET_OUTPUT)
set label   "budget_views: $level"

proc fail {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

proc read_text {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Units and ports
# ----------------------------------------------------------------------------

set liberty_text [read_text $liberty]
if {![regexp {time_unit\s*:\s*"1(\w+)"} $liberty_text -> time_unit]} {
  fail "no time unit in $liberty"
}
if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} $liberty_text -> load_unit]} {
  fail "no capacitive load unit in $liberty"
}

# Signal pins of the abstract, bus bits one by one
set ports {}
set pin ""
foreach line [split [read_text $lef] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    dict set ports $pin {direction "" use SIGNAL}
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    dict set ports $pin direction [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set ports $pin use $use
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
dict for {name port} $ports {
  if {[dict get $port use] in {POWER GROUND}} {
    dict unset ports $name
  } elseif {[dict get $port direction] ni {input output}} {
    fail "pin $name of $lef has direction '[dict get $port direction]'"
  }
}
if {![dict size $ports]} {
  fail "no signal pins in $lef"
}

# ----------------------------------------------------------------------------
# Constraint reader
# ----------------------------------------------------------------------------

# The SDC is run in an interpreter of its own. Object queries return
# tokens, the budget commands are recorded with them, and the derates and
# case analysis are counted as left out. Any other command stops the run.
set budget_commands {create_clock set_clock_uncertainty set_driving_cell set_load
                     set_input_delay set_output_delay}
set other_commands  {set_timing_derate set_case_analysis}

proc read_constraints {file} {
  global record budget_commands other_commands
  set record [dict create tokens {} commands {} left_out {} sourced ""]
  set reader [interp create]
  $reader eval {
    rename unknown {}
    proc unknown {args} {
      error "unknown command [lindex $args 0]"
    }
  }
  foreach command {get_ports get_clocks get_lib_cells all_inputs all_outputs at_mean_arrival source} {
    $reader alias $command reader_$command
  }
  foreach command $budget_commands {
    $reader alias $command reader_record $command
  }
  foreach command $other_commands {
    $reader alias $command reader_leave $command
  }
  set text [read_text $file]
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    fail "cannot read $file: $message"
  }

  # Port groups are named after the variables that hold them.
  set names {}
  foreach variable [$reader eval {info globals}] {
    if {[$reader eval [list array exists ::$variable]]} continue
    set value [$reader eval [list set ::$variable]]
    if {[dict exists $record tokens $value] && [string match ports#* $value]} {
      dict set names $value $variable
    }
  }
  interp delete $reader
  dict set record names $names
  return $record
}

proc new_token {kind value} {
  global record
  set token $kind#[dict size [dict get $record tokens]]
  dict set record tokens $token [list $kind $value]
  return $token
}

proc reader_get_ports {args} {
  if {[llength $args] != 1} {
    error "get_ports $args"
  }
  return [new_token ports [lindex $args 0]]
}

proc reader_get_clocks {args} {
  if {[llength $args] != 1} {
    error "get_clocks $args"
  }
  return [new_token clocks [lindex $args 0]]
}

proc reader_get_lib_cells {args} {
  return [new_token lib_cells $args]
}

proc reader_all_inputs {} {
  return [new_token all_inputs ""]
}

proc reader_all_outputs {} {
  return [new_token all_outputs ""]
}

proc reader_at_mean_arrival {clock} {
  return [new_token arrival $clock]
}

proc reader_source {file} {
  global record
  if {[file tail $file] ne "sdc.tcl"} {
    error "sources $file"
  }
  dict set record sourced $file
}

proc reader_record {command args} {
  global record
  dict lappend record commands [concat [list $command] $args]
}

proc reader_leave {command args} {
  global record
  dict set record left_out $command 1
}

# ----------------------------------------------------------------------------
# Budgets at each port
# ----------------------------------------------------------------------------

proc token_ports {record token} {
  global ports
  lassign [dict get $record tokens $token] kind value
  set found {}
  dict for {name port} $ports {
    set base [regsub {\[\d+\]$} $name ""]
    switch -- $kind {
      all_inputs  { set match [expr {[dict get $port direction] eq "input"}] }
      all_outputs { set match [expr {[dict get $port direction] eq "output"}] }
      ports {
        set match 0
        foreach pattern $value {
          if {[string match $pattern $name] || [string match $pattern $base]} {
            set match 1
          }
        }
      }
      default { fail "$kind used where ports are expected" }
    }
    if {$match} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    fail "[list $value] matches no pin of the abstract"
  }
  return $found
}

proc token_value {record token kind} {
  if {![dict exists $record tokens $token]} {
    fail "expected $kind, found '$token'"
  }
  lassign [dict get $record tokens $token] found value
  if {$found ne $kind} {
    fail "expected $kind, found $found"
  }
  return $value
}

# Returns clocks, clock ports and a dictionary of every port's budget. A
# later command on the same port and side replaces an earlier one, as in
# the SDC.
proc resolve {record mode} {
  global ports
  set clocks {}
  set clock_ports {}
  set budgets {}
  foreach command [dict get $record commands] {
    set args [lassign $command name]
    switch -- $name {
      create_clock {
        set options [dict create -name "" -period ""]
        foreach {option value} [lrange $args 0 end-1] {
          if {![dict exists $options $option]} {
            fail "$mode: create_clock $option"
          }
          dict set options $option $value
        }
        set clock [dict get $options -name]
        dict set clocks $clock period [dict get $options -period]
        lappend clock_ports {*}[token_ports $record [lindex $args end]]
      }
      set_clock_uncertainty {
        lassign $args side value token
        if {[llength $args] != 3 || $side ni {-setup -hold}} {
          fail "$mode: set_clock_uncertainty $args"
        }
        foreach clock [token_value $record $token clocks] {
          dict set clocks $clock [string range $side 1 end] $value
        }
      }
      set_driving_cell {
        set options [dict create -lib_cell "" -pin ""]
        foreach {option value} [lrange $args 0 end-1] {
          if {![dict exists $options $option]} {
            fail "$mode: set_driving_cell $option"
          }
          dict set options $option $value
        }
        foreach port [token_ports $record [lindex $args end]] {
          dict set budgets $port driver "[dict get $options -lib_cell]/[dict get $options -pin]"
        }
      }
      set_load {
        if {[llength $args] != 2} {
          fail "$mode: set_load $args"
        }
        foreach port [token_ports $record [lindex $args end]] {
          dict set budgets $port load [lindex $args 0]
        }
      }
      set_input_delay -
      set_output_delay {
        set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
        set clock ""
        set reference clock
        set sides {max min}
        while {[llength $args] > 2} {
          set args [lassign $args option]
          switch -glob -- $option {
            -clock     { set args [lassign $args clock] }
            -max       { set sides max }
            -min       { set sides min }
            arrival#*  {
              set clock [token_value $record $option arrival]
              set reference "mean arrival"
            }
            default    { fail "$mode: $name $option" }
          }
        }
        lassign $args value token
        foreach port [token_ports $record $token] {
          if {[dict get $ports $port direction] ne $direction} {
            fail "$mode: $name covers the [dict get $ports $port direction] $port"
          }
          foreach side $sides {
            dict set budgets $port $side [list $value $clock $reference $token]
          }
        }
      }
    }
  }
  foreach port $clock_ports {
    dict unset budgets $port
  }
  dict for {port value} $ports {
    if {$port in $clock_ports} continue
    foreach side {max min} {
      if {![dict exists $budgets $port $side]} {
        fail "$mode: $port has no $side delay"
      }
    }
  }
  return [list $clocks $clock_ports $budgets]
}

# ----------------------------------------------------------------------------
# Budget SDC
# ----------------------------------------------------------------------------

proc render {record argument} {
  if {![dict exists $record tokens $argument]} {
    return [list $argument]
  }
  lassign [dict get $record tokens $argument] kind value
  switch -- $kind {
    ports      { return "\[get_ports [list $value]\]" }
    clocks     { return "\[get_clocks [list $value]\]" }
    all_inputs  { return {[all_inputs]} }
    all_outputs { return {[all_outputs]} }
    arrival    { return "{*}\[at_mean_arrival $value\]" }
  }
  fail "cannot write $kind"
}

proc render_command {record command} {
  set words {}
  set names [dict get $record names]
  foreach argument $command {
    if {[dict exists $names $argument]} {
      lappend words "\$[dict get $names $argument]"
    } else {
      lappend words [render $record $argument]
    }
  }
  return [join $words]
}

proc ruled {title} {
  return "# [string repeat - 76]\n# $title\n# [string repeat - 76]\n"
}

proc write_budget_sdc {record mode source file} {
  global level
  set sections {
    clock   {create_clock set_clock_uncertainty}
    drivers {set_driving_cell set_load}
    delays  {set_input_delay set_output_delay}
  }
  set titles {clock "Clocks" drivers "Drivers and loads" delays "Port budgets"}

  set channel [open $file w]
  puts $channel "# [string repeat = 76]"
  puts $channel "# [file tail $file] : $level port budgets, $mode mode"
  puts $channel "# [string repeat = 76]"
  puts $channel ""
  set left_out [lsort [dict keys [dict get $record left_out]]]
  puts $channel "# Generated by scripts/budget_views.tcl from [file tail $source], less its"
  puts $channel "# [join $left_out " and "] commands, which are not budgets."
  if {[dict get $record sourced] ne ""} {
    puts $channel ""
    puts $channel "source [dict get $record sourced]"
  }

  set declared {}
  foreach {section commands} $sections {
    puts $channel ""
    puts -nonewline $channel [ruled [dict get $titles $section]]
    puts $channel ""
    foreach command [dict get $record commands] {
      if {[lindex $command 0] ni $commands} continue

      # a port group is declared once, ahead of its first use
      foreach argument $command {
        if {[dict exists $record names $argument] && $argument ni $declared} {
          if {[llength $declared]} {
            puts $channel ""
          }
          puts $channel "set [dict get $record names $argument] [render $record $argument]"
          lappend declared $argument
        }
      }
      puts $channel [render_command $record $command]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Budget table
# ----------------------------------------------------------------------------

# One row for each port group, named after its variable, with the figures
# that every port of the group shares. Groups follow the order of the SDC.
proc group_rows {record clocks budgets} {
  global ports
  set rows {}
  set order {}
  dict for {port budget} $budgets {
    lassign [dict get $budget max] max clock reference token
    lassign [dict get $budget min] min
    set group [expr {[dict exists $record names $token] ? [dict get $record names $token]
                     : [join [token_value $record $token ports]]}]
    set direction [dict get $ports $port direction]
    set driver [expr {[dict exists $budget driver] ? [dict get $budget driver] : "none"}]
    set load   [expr {[dict exists $budget load] ? [dict get $budget load] : "none"}]
    set period      [dict get $clocks $clock period]
    set uncertainty [expr {[dict exists $clocks $clock setup] ? [dict get $clocks $clock setup] : 0}]
    set inside [expr {$period - $uncertainty - $max}]
    set row [list $direction [join [token_value $record $token ports]] $max $min $inside $reference $driver $load]
    if {[dict exists $rows $group]} {
      if {[lrange [dict get $rows $group] 0 end-1] ne $row} {
        fail "the ports of $group do not share one budget ($port differs)"
      }
      dict set rows $group [concat $row [expr {[lindex [dict get $rows $group] end] + 1}]]
    } else {
      dict set rows $group [concat $row 1]
      lappend order [list [lindex [split $token #] 1] $group]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $order] {
    set group [lindex $entry 1]
    lappend sorted [concat [list $group] [dict get $rows $group]]
  }
  return $sorted
}

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

proc rst_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set lines [list [join $rule " "]]
  foreach row [concat [list $header] [list rule] $rows] {
    if {$row eq "rule"} {
      lappend lines [join $rule " "]
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines [join $rule " "]
  return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

set table_sections {}
set section 0
set source_names {}
foreach entry $sources {
  lassign [split $entry =] mode source
  lappend source_names [file tail $source]
  set original [read_constraints $source]
  lassign [resolve $original $mode] clocks clock_ports budgets

  set budget_file $output/${level}_${mode}_budget.sdc
  write_budget_sdc $original $mode $source $budget_file

  # The written file must give every port the same budget as the source.
  set written [read_constraints $budget_file]
  if {[dict size [dict get $written left_out]]} {
    fail "$budget_file still holds [dict keys [dict get $written left_out]]"
  }
  lassign [resolve $written $mode] written_clocks written_clock_ports written_budgets
  foreach port [dict keys $budgets] {
    foreach side {max min driver load} {
      set before [expr {[dict exists $budgets $port $side] ? [lrange [dict get $budgets $port $side] 0 2] : ""}]
      set after  [expr {[dict exists $written_budgets $port $side] ? [lrange [dict get $written_budgets $port $side] 0 2] : ""}]
      if {$before ne $after} {
        fail "$budget_file gives $port $side '$after', the source '$before'"
      }
    }
  }
  if {$clocks ne $written_clocks || [lsort $clock_ports] ne [lsort $written_clock_ports]} {
    fail "$budget_file does not keep the clocks of [file tail $source]"
  }
  puts "$label $mode: [dict size $budgets] ports, written to $budget_file"

  # table
  incr section
  set rows {}
  foreach row [group_rows $original $clocks $budgets] {
    lassign $row group direction patterns max min inside reference driver load count
    lappend rows [list $group $direction $patterns $count $max $min $inside $reference $driver $load]
  }
  set clock_lines {}
  dict for {clock figures} $clocks {
    set setup [expr {[dict exists $figures setup] ? [dict get $figures setup] : 0}]
    set hold  [expr {[dict exists $figures hold] ? [dict get $figures hold] : 0}]
    lappend clock_lines "Clock ``$clock`` has a period of [dict get $figures period] $time_unit, with\
      $setup $time_unit of setup and $hold $time_unit of hold uncertainty."
  }
  set mode_title [expr {$mode eq "func" ? "Functional" : [string totitle [string map {_ " "} $mode]]}]
  set title "$section $mode_title mode"
  lappend table_sections [join [list \
    $title \
    [string repeat = [string length $title]] \
    "" \
    [wrap "[join $clock_lines " "] The inside delay is the period less the setup\
      uncertainty and the outside maximum. The budgets of this mode are listed\
      below."] \
    "" \
    [rst_table [list "Port group" Direction Ports Bits "Outside max ($time_unit)" "Outside min ($time_unit)" \
                  "Inside ($time_unit)" Reference Driver "Load ($load_unit)"] $rows]] \n]
}

set table_file $output/${level}_budgets.rst
set title "$level Port Budgets"
set channel [open $table_file w]
puts $channel ".."
puts $channel "   [string repeat = 74]"
puts $channel "   [file tail $table_file] : $level port budgets by mode"
puts $channel "   [string repeat = 74]"
puts $channel ""
foreach line [split [wrap "Generated by scripts/budget_views.tcl from [join $source_names " and "],\
    with the ports of [file tail $lef]."] \n] {
  puts $channel "   $line"
}
puts $channel ""
puts $channel [string repeat = [string length $title]]
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
puts $channel [wrap "The partition ``$level`` is closed to the port budgets below, one set\
  for each mode. Every delay counts from the clock at its reference, which is\
  either the clock edge itself or, for \"mean arrival\", the clock arrival at\
  the partition's register nearest the mean arrival of its registers\
  (``at_mean_arrival``). The driver applies to inputs and the load to outputs."]
puts $channel ""
puts $channel [join $table_sections \n\n]
close $channel
puts "$label table written to $table_file"
