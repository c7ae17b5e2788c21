# ============================================================================
# pins.tcl : pin placement by interface and edge
# ============================================================================

source flow/common/procs.tcl

open_stage 3_macros

set die [[ord::get_db_block] getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# M4 and M5 tracks both start at 12 nm with a 48 nm pitch.
set track_offset 0.012
set track_pitch  0.048
set pin_width    0.024
set pin_length   0.096

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group spreads its ports evenly over its own span of an edge, bus bits
# in order, every pin on a track.
foreach group $pin_groups {
  lassign $group edge start end patterns
  set along_x [expr {$edge in {south north}}]
  set length  [expr {$along_x ? $die_width : $die_height}]

  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }

  set from  [expr {$start * $length}]
  set to    [expr {$end * $length}]
  set steps [expr {int(($to - $from) / [llength $names] / $track_pitch)}]
  if {$steps < 2} {
    error [format "pins: %d ports do not fit %.3f um of the %s edge" [llength $names] [expr {$to - $from}] $edge]
  }
  set step  [expr {$steps * $track_pitch}]
  set track [expr {ceil(($from + $step / 2 - $track_offset) / $track_pitch)}]

  foreach name $names {
    set position [expr {$track_offset + $track * $track_pitch}]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    if {$along_x} {
      place_pin -pin_name $name -layer $pin_layer_vertical -location $location \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $pin_layer_horizontal -location $location \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    }
    set track [expr {$track + $steps}]
  }
  puts [format "pins: %-5s %8.3f to %8.3f um, %3d pins at %.3f um" $edge $from $to [llength $names] $step]
}

# Every port must have been placed by one of the groups.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[$bterm getBBox] dx] == 0} {
    error "pins: port [$bterm getName] is in no group"
  }
}

report_stage 4_pins
save_stage 4_pins
