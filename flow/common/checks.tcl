# ============================================================================
# checks.tcl : constraint, macro and supply checks of one stage
# ============================================================================

source flow/common/procs.tcl

set database $::env(DATABASE)
set mode     $::env(MODE)
set failures {}

read_db $database
read_corner SS

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Object queries are made strict while the SDC is read, so any pattern that
# matches nothing stops the check instead of warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command loose_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [loose_COMMAND {*}$args]
    set flags [lrange $args 0 end-1]
    if {[lindex $args end-1] in {-filter -of_objects} || [string match -* [lindex $args end]]} {
      set patterns {}
    } else {
      set patterns [lindex $args end]
    }
    foreach pattern $patterns {
      if {![llength [loose_COMMAND -quiet {*}$flags $pattern]]} {
        error "COMMAND $pattern matches nothing"
      }
    }
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc flow/$level/$mode.sdc} message]} {
  lappend failures "sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename loose_$command $command
}

source $kit/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked points in $mode"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $placed {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend placed [list $name $box]
}
puts "checks: [llength $placed] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
    }
  }
}
puts "checks: $supply_pins supply pins, $unconnected unconnected"
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are on no supply net"
}
# Cells are not on their rails until legalization, so the grid is checked
# with the fixed instances (macros and taps) only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks: PASS $level $mode [file tail $database]"
