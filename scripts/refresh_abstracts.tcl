# ============================================================================
# refresh_abstracts.tcl : a routed top database read again from its DEF with
# the partitions' current abstracts
# ============================================================================
#
# A top laid out from a placement made on an earlier abstract of a
# partition carries that abstract in its database, and sign-off compares
# the abstract that the layout holds with the partition's current views.
# This script reads the top's final DEF into a new database under the
# kit's LEFs and the partitions' current abstracts, and writes it. It is
# not a flow stage: it serves a top whose placement predates an abstract
# that changed only in its obstructions, which a rebuild from the
# floorplan reads anyway. It runs twice:
#
#   PHASE=held  reads DATABASE and writes the size and pins of each
#               partition abstract that it holds, and the design's counts,
#               to OUTPUT.held
#   PHASE=new   reads the LEFs and DEF, stops if a partition's size or
#               pins or the design's counts differ from OUTPUT.held, since
#               the layout would then not fit, and writes OUTPUT
#
#   DATABASE  the top's final database
#   DEF       the DEF that the same stage wrote
#   OUTPUT    the new database
#   VIEWS     the partitions' current LEF abstracts

set kit    $::env(FLOW_HOME)/platforms/asap7
set output $::env(OUTPUT)

proc fail {message} {
  puts "refresh_abstracts: FAIL $message"
  exit 1
}

# Size and pins of a master
proc outline {master} {
  set text [list [$master getWidth] [$master getHeight]]
  set terms {}
  foreach term [$master getMTerms] {
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms [list [$term getName] [$term getIoType] [lsort $boxes]]
  }
  return [concat $text [lsort -index 0 $terms]]
}

proc summary {} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        dict set found master [$master getName] [outline $master]
      }
    }
  }
  set block [ord::get_db_block]
  dict set found counts [list [llength [$block getInsts]] [llength [$block getNets]] \
    [llength [$block getBTerms]] [llength [$block getRows]]]
  return $found
}

switch -- $::env(PHASE) {
  held {
    read_db $::env(DATABASE)
    set channel [open $output.held w]
    puts $channel [summary]
    close $channel
    puts "refresh_abstracts: abstracts and counts of $::env(DATABASE) written to $output.held"
  }
  new {
    set channel [open $output.held]
    set held [read $channel]
    close $channel
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
      read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeregfile_128x64.lef
    foreach view $::env(VIEWS) {
      read_lef $view
    }
    read_def $::env(DEF)
    set now [summary]
    if {[dict get $now counts] ne [dict get $held counts]} {
      fail "insts, nets, ports and rows [dict get $now counts] against [dict get $held counts]"
    }
    dict for {name text} [dict get $held master] {
      if {![dict exists $now master $name]} {
        fail "no abstract of $name"
      }
      if {[dict get $now master $name] ne $text} {
        fail "the size or pins of $name differ from the abstract that the layout holds"
      }
      puts "refresh_abstracts: $name has the size and pins of the abstract that the layout holds"
    }
    write_db $output
    puts "refresh_abstracts: $output written"
  }
  default {
    fail "PHASE is held or new"
  }
}
