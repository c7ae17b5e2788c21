# =============================================================================
# pins.tcl : top pins by interface and edge
# =============================================================================

source flow/common/procs.tcl

open_stage 3_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc box_of {name} {
  global dbu
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc on_track {value} {
  global pin_track
  return [expr {0.012 + round(($value - 0.012) / $pin_track) * $pin_track}]
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} {
      error "pins: $pattern matches no port"
    }
    lappend names {*}$matched
  }
  return $names
}

# Pins of one group at the pin pitch along an edge, from a start in the
# given direction (1 up or east, -1 down or west)
proc place_group {edge start direction patterns} {
  global die_width die_height pin_pitch pin_depth pin_layer_horizontal pin_layer_vertical
  set names [ports_of $patterns]
  set position [on_track $start]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] \
                -pin_size [list $pin_depth 0.024] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $position] \
                -pin_size [list $pin_depth 0.024] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_height] \
                -pin_size [list 0.024 $pin_depth] -force_to_die_boundary }
    }
    set position [expr {$position + $direction * $pin_pitch}]
  }
  puts [format "pins: %-5s %3d pins from %8.3f to %8.3f um" $edge [llength $names] \
    [on_track $start] [expr {$position - $direction * $pin_pitch}]]
}

lassign [box_of u_batcher] batcher_left batcher_bottom batcher_right batcher_top
lassign [box_of u_bank1]   bank_left bank_bottom bank_right bank_top
lassign [box_of u_bank3]   lower_left lower_bottom lower_right spine_bottom
set spine_top    $bank_bottom
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# -----------------------------------------------------------------------------
# West edge, probes and fetches
# -----------------------------------------------------------------------------

# Each probe and fetch pin faces the batcher pin of the same name, which it
# feeds or which drives it through the top's port logic (ENABLE gates the
# probe handshake, and the fetch output buffer holds two entries), so these
# nets run straight across the margin.
set batcher [$block findInst u_batcher]
set taken {}
foreach name [ports_of {probe_* fetch_*}] {
  set facing [$batcher findITerm $name]
  if {$facing eq "NULL"} {
    error "pins: u_batcher has no pin $name"
  }
  lassign [$facing getAvgXY] found x y
  set position [on_track [expr {$y / double($dbu)}]]
  if {$position in $taken} {
    error "pins: $name shares track $position with another probe or fetch pin"
  }
  lappend taken $position
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}
puts [format "pins: west  %3d probe and fetch pins facing the batcher" [llength $taken]]

# -----------------------------------------------------------------------------
# West edge, bucket data, clock, resets and scan
# -----------------------------------------------------------------------------

# Bucket beats enter above the batcher, nearest the fill spine's west end.
place_group west [expr {$batcher_top + 2.0}] 1 \
  {bucket_valid bucket_ready bucket_bank* bucket_slot* bucket_data*}

place_group west [expr {$batcher_bottom - 2.0}] -1 \
  {clk rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}

# -----------------------------------------------------------------------------
# East edge, results
# -----------------------------------------------------------------------------

set result_ports [ports_of result_*]
set result_start [expr {$spine_centre - $pin_pitch * ([llength $result_ports] - 1) / 2}]
place_group east $result_start 1 {result_valid result_ready result_row_id* result_payload*}

# -----------------------------------------------------------------------------
# North edge, registers
# -----------------------------------------------------------------------------

# Above the east column, clear of the bank row
set axi_ports  [ports_of {axi_* reg_phase}]
set axi_centre [expr {($bank_right + $die_width) / 2}]
set axi_start  [expr {$axi_centre - $pin_pitch * ([llength $axi_ports] - 1) / 2}]
if {$axi_start < $bank_right} {
  error "pins: the register pins reach over u_bank1"
}
place_group north $axi_start 1 {reg_phase axi_aw* axi_w* axi_b* axi_ar* axi_r*}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports are not placed"
}

report_stage 4_pins
save_stage 4_pins
