# ============================================================================
# stitch.tcl : scan chains ordered by placement
# ============================================================================

source flow/common/procs.tcl

open_stage 8_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The two stages of a synchronizer stand side by side: the wire between
# them takes from the time that a metastable first stage has to settle, and
# both stages then share a leaf of the clock tree. The placer left the
# first stage of the rst_n synchronizer beside its pin, 128 um south of the
# second stage, where no other flop of clk stands. A leaf buffer 121 um
# away then clocks it 79.3 ps after the mean at SS, past the port skew
# limit of 5% of the period. A first stage more than 10 um from its second
# moves beside it, and the legalization below gives it a free site.
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.first_stage(.*)$} [$inst getName] -> prefix suffix]} continue
  set second [$block findInst "${prefix}.sync_out$suffix"]
  if {$second eq "NULL"} {
    error "stitch: [$inst getName] has no second stage ${prefix}.sync_out$suffix"
  }
  lassign [$inst getLocation] x y
  lassign [$second getLocation] second_x second_y
  set distance [expr {(abs($x - $second_x) + abs($y - $second_y)) / double($dbu)}]
  if {$distance <= 10.0} continue
  $inst setOrient [$second getOrient]
  $inst setLocation [expr {$second_x + [[$second getMaster] getWidth]}] $second_y
  puts [format "stitch: %s moved %.1f um, beside %s" [$inst getName] $distance [$second getName]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The flops are split by x into four columns of equal count. Each chain
# takes two neighbouring columns, walks out from the scan pins' edge in the
# first and back in the second, so that both of its ends lie near the pins.
# Inside a column the flops go by stripes, each stripe walked the other way
# from the last.
set stripe_height [expr {round(5.4 * $dbu)}]

set scan_pin [[$block findBTerm {scan_in[0]}] getBBox]
set core     [$block getCoreArea]
set from_top [expr {[$scan_pin yMin] > ([$core yMin] + [$core yMax]) / 2}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
set total [llength $flops]

set columns {}
for {set column 0} {$column < 4} {incr column} {
  set first [expr {$column * $total / 4}]
  set last  [expr {($column + 1) * $total / 4 - 1}]
  set outward [expr {$column % 2 == 0}]
  set ordered {}
  foreach entry [lrange $flops $first $last] {
    lassign $entry x y
    set stripe [expr {($y - [$core yMin]) / $stripe_height}]
    if {$from_top == $outward} {
      set stripe [expr {-$stripe}]
    }
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend ordered [list $stripe $along {*}[lrange $entry 2 3]]
  }
  set ordered [lsort -integer -index 1 $ordered]
  lappend columns [lsort -integer -index 0 $ordered]
}
set chains [list [concat [lindex $columns 0] [lindex $columns 1]] \
                 [concat [lindex $columns 2] [lindex $columns 3]]]

# A chain that ended on the first stage of a synchronizer would give that
# stage a second reader at scan_out, so such a flop trades places with the
# one before it.
proc move_synchronizers {chain} {
  set last [lindex $chain end]
  if {[string match *first_stage* [lindex $last 2]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The flops have only QN, so each chain inverts at every stage.
proc output_net {inst} {
  set block  [ord::get_db_block]
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $output connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lengths {}
for {set index 0} {$index < 2} {incr index} {
  set chain [move_synchronizers [lindex $chains $index]]

  # Input buffer next to the scan_in pin
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set input_net  [$input_port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set pin_box [$input_port getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous

  foreach entry $chain {
    set inst [lindex $entry 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The port buffer of scan_out took a tie cell until now.
  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "stitch: scan_out\[$index\] has no port buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  lappend lengths [llength $chain]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each chain is walked back from its scan_out port to its scan_in port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

for {set index 0} {$index < 2} {incr index} {
  set net [[[driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst] findITerm A]
  set net [$net getNet]
  set count 0
  set steps 0
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr count
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "stitch: chain $index passes $master [$inst getName]"
    }
    if {[incr steps] > $total + 10} {
      error "stitch: chain $index loops"
    }
  }
  set start [$net getBTerms]
  if {[llength $start] != 1 || [[lindex $start 0] getName] ne "scan_in\[$index\]"} {
    error "stitch: chain $index does not start at scan_in\[$index\]"
  }
  if {$count != [lindex $lengths $index]} {
    error "stitch: chain $index holds $count flops, expected [lindex $lengths $index]"
  }
  puts "stitch: chain $index scan_in\[$index\] to scan_out\[$index\], $count flops, inverting"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "stitch: $violations placement violations"
}

report_stage 9_stitch
save_stage 9_stitch
