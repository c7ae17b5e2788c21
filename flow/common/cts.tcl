# ============================================================================
# cts.tcl : clock tree, post-tree repair at SS and FF
# ============================================================================

source flow/common/procs.tcl

read_db $build/9_stitch.odb
read_corners {SS FF}
read_sdc flow/$level/func.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the macros a tree of their own, which it balances
# apart from the flops (120 ps after them in the bank), so their clock pins
# leave the net until the register tree stands and are then hung on it.
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6, with 19 ohm/um on M5.
set_wire_rc -clock -layer M5

# Clusters of at most 12 flops within 25 um keep the slew at every clock
# pin under the 60 ps limit at TT, which the default clusters broke.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0} {
    lappend leaves [list $net $driver]
  }
}

# A macro clock pin loads a net like some fifty flops (25 fF), so each one
# gets a BUFx12 of its own beside it. The buffer is fed from the tree two
# levels above the net that feeds the nearest leaf buffer, so that the long
# wire to a line-store macro far from the flops is driven from there. The
# macros are then clocked with the flops or up to 70 ps ahead of them,
# which their 50 ps of hold needs. Fed one level up, with a BUFx4, they were
# clocked 100 ps after the flops, and hold repair ran out of buffers.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best net driver

  set feed [[$driver findITerm A] getNet]
  for {set step 0} {$step < 2} {incr step} {
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal]} {
        set feed [[[$feed_iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  set name "clkbuf_macro_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set macro_net [odb::dbNet_create $block "${name}_net"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts [format "cts: %s/%s fed from %s, %.1f um from the nearest leaf" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Post-tree constraints
# ----------------------------------------------------------------------------

# The port budgets are read again against the built tree.
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
estimate_parasitics -placement

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_stage cts_built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# The scan pins are freed for hold repair, so the shift paths from QN to SI
# get their hold buffers in the same pass as the functional paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 15 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
estimate_parasitics -placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "cts: $violations placement violations"
}

report_corners 10_cts
report_stage 10_cts
save_stage 10_cts
