# ============================================================================
# flat_timing.tcl : setup and hold across both levels
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode       [setting MODE func]
set corner     [setting CORNER SS]
set top        [setting FLAT_TOP probe_engine]
set netlists   [setting FLAT_NETLISTS ""]
set parasitics [setting FLAT_PARASITICS ""]
set sdc        [setting FLAT_SDC flow/$top/$mode.sdc]
set clocks     [setting FLAT_CLOCKS propagated]
set reports    [setting FLAT_REPORTS build/checks/flat_timing]
set kit        $::env(FLOW_HOME)/platforms/asap7
set nldm       $kit/lib/NLDM
set sequential [setting FLAT_SEQUENTIAL_LIBERTY $nldm]
set macros     {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set label      "flat_timing: $mode $corner"

file mkdir $reports
set report $reports/${mode}_$corner.rpt

proc fail {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The partitions are linked from their netlists, so their Liberty views are
# never read here.
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
# STA-1212 is the kit's known timing group on an output port.
suppress_msg 1212
foreach flavor {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $sequential/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if {![llength $netlists]} {
  fail "no netlists given"
}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    fail "netlist $netlist does not exist"
  }
  read_verilog $netlist
}
link_design $top

foreach partition {probe_bank probe_batcher} {
  if {![llength [get_cells -hierarchical -quiet -filter "ref_name == $partition"]]} {
    fail "no instance of $partition in $top"
  }
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ probe_*"] {
  if {[get_property $cell is_hierarchical] ne "1"} {
    fail "[get_full_name $cell] is linked to a model, not to its netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each entry is INSTANCE=FILE, with the top under its own name. {corner} in
# a file name stands for the corner.
set annotated {}
foreach entry $parasitics {
  lassign [split $entry =] instance file
  set file [string map [list "{corner}" $corner] $file]
  if {![file exists $file]} {
    fail "parasitics $file do not exist"
  }
  if {$instance eq $top} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  lappend annotated $instance
}
foreach instance [get_cells -quiet {u_bank* u_batcher}] {
  set name [get_full_name $instance]
  if {[llength $parasitics] && $name ni $annotated} {
    fail "no parasitics for $name"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's SDC derates only its own register file. The partitions' macros
# have typical views alone as well, so they take 10% here as in their own
# constraints.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "$label, clocks $clocks, netlists $netlists"
puts $channel "parasitics: [expr {[llength $parasitics] ? $parasitics : {none}}]"
close $channel
report_parasitic_annotation >> $report
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set channel [open $report a]
puts -nonewline $channel $unconstrained_text
close $channel
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap} >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap} >> $report

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]
# The synchronizers' first stages have a bounded setup and no hold check,
# so check_setup lists them. Any other untimed endpoint fails the run.
set untimed {}
foreach {line endpoint} [regexp -all -inline -line {^  (\S+)$} $unconstrained_text] {
  if {![string match *_sync.first_stage* $endpoint]} {
    lappend untimed $endpoint
  }
}

puts [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
  $label $setup_wns $setup_tns $hold_wns $hold_tns]
puts "$label clocks $clocks, parasitics [expr {[llength $parasitics] ? $annotated : {none}}]"

if {[llength $untimed]} {
  fail "[llength $untimed] untimed endpoints, first [lindex $untimed 0]"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  fail [format "negative slack, setup %.1f ps, hold %.1f ps, paths in %s" $setup_wns $hold_wns $report]
}
puts "$label PASS"
