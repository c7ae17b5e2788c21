# ============================================================================
# channels.tcl : top channel widths and partition starting utilization
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_database   [setting TOP_DATABASE build/probe_engine/8_place.odb]
set partition_stage [setting PARTITION_STAGE 2_floorplan]
set channel_limit  12.0
set tolerance      0.01
set targets        {probe_bank 0.53 probe_batcher 0.55}
set partitions     {probe_bank probe_batcher}
set failures       {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Cells and macros of the synthesized netlist over the core, as the outline
# was derived. Taps and fill are left out.
dict for {partition target} $targets {
  set database [setting [string toupper $partition]_DATABASE build/$partition/$partition_stage.odb]
  if {![file exists $database]} {
    fail "$database does not exist"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set core  [$block getCoreArea]
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
  puts [format "channels: %-13s starting utilization %.4f, target %.2f within %.2f, %s" \
    $partition $utilization $target $tolerance [file tail $database]]
  if {abs($utilization - $target) > $tolerance} {
    fail [format "%s starts at utilization %.4f, target %.2f within %.2f" $partition $utilization $target $tolerance]
  }
}

# ----------------------------------------------------------------------------
# Blocks of the top
# ----------------------------------------------------------------------------

if {![file exists $top_database]} {
  fail "$top_database does not exist"
} else {
  read_db $top_database
  set block [ord::get_db_block]

  # Partitions and every macro of the top, as {name master x0 y0 x1 y1}
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [$master getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  foreach partition $partitions {
    if {[lsearch -index 1 $blocks $partition] < 0} {
      fail "no instance of $partition in [file tail $top_database]"
    }
  }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A channel is the gap between two blocks that face each other along an
# overlap of their edges with no third block between them, where at least
# one of the two is a partition. The gap between two banks stacked one over
# the other is the crossbar spine, which is designed logic area and is
# reported without a limit. Gaps between macros of the top alone are the
# macros' own pin channels and are not judged here.
proc between {blocks first second x0 y0 x1 y1} {
  foreach other $blocks {
    if {[lindex $other 0] in [list $first $second]} continue
    lassign [lrange $other 2 5] ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
      return 1
    }
  }
  return 0
}

set channels 0
set widest   0.0
if {[info exists blocks]} {
  foreach a $blocks {
    lassign $a a_name a_master ax0 ay0 ax1 ay1
    foreach b $blocks {
      lassign $b b_name b_master bx0 by0 bx1 by1
      if {$a_name eq $b_name} continue
      if {$a_master ni $partitions && $b_master ni $partitions} continue

      set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$overlap_x > 0 && $overlap_y > 0 && [string compare $a_name $b_name] < 0} {
        fail "$a_name overlaps $b_name"
        continue
      }

      # b east of a, or b north of a
      if {$bx0 >= $ax1 && $overlap_y > 0} {
        set direction east
        set width [expr {$bx0 - $ax1}]
        set blocked [between $blocks $a_name $b_name $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      } elseif {$by0 >= $ay1 && $overlap_x > 0} {
        set direction north
        set width [expr {$by0 - $ay1}]
        set blocked [between $blocks $a_name $b_name [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      } else {
        continue
      }
      if {$blocked} continue

      if {$direction eq "north" && $a_master eq "probe_bank" && $b_master eq "probe_bank"} {
        puts [format "channels: %-9s %s to %s %8.3f um, crossbar area" spine $a_name $b_name $width]
        continue
      }
      incr channels
      set widest [expr {max($widest, $width)}]
      set verdict [expr {$width <= $channel_limit + 1e-6 ? "ok" : "over"}]
      puts [format "channels: %-9s %s to %s %8.3f um, %s" $direction $a_name $b_name $width $verdict]
      if {$verdict eq "over"} {
        fail [format "%s to %s is %.3f um, over %.1f um" $a_name $b_name $width $channel_limit]
      }
    }
  }
  if {$channels == 0} {
    fail "no channel between partitions found"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "channels: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "channels: PASS, %d plain channels, widest %.3f um, limit %.1f um" $channels $widest $channel_limit]
