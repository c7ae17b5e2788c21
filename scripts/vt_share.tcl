# ============================================================================
# vt_share.tcl : threshold flavor shares of a netlist or database
# ============================================================================

source flow/common/procs.tcl

set design   $::env(DESIGN)
set slvt_cap 0.28
set enforce  [expr {[info exists ::env(VT_SHARE_ENFORCE)] ? $::env(VT_SHARE_ENFORCE) : 1}]

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_physical
  read_corner SS
  read_verilog $design
  link_design $level
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Macros, taps and fill are not logic cells and are left out.
array set count {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    error "vt_share: [$master getName] has no threshold flavor"
  }
  incr count($flavor)
  incr total
}

foreach flavor {L R SL} name {LVT RVT SLVT} {
  puts [format "vt_share: %-4s %6d cells  %5.1f%%" $name $count($flavor) [expr {100.0 * $count($flavor) / $total}]]
}
puts [format "vt_share: all  %6d cells" $total]

set share [expr {double($count(SL)) / $total}]
if {!$enforce} {
  puts [format "vt_share: SLVT %.1f%%, cap %.0f%% not enforced here" [expr {100 * $share}] [expr {100 * $slvt_cap}]]
  exit 0
}
if {$share > $slvt_cap} {
  puts [format "vt_share: FAIL, SLVT %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_cap}]]
  exit 1
}
puts [format "vt_share: PASS, SLVT %.1f%% is within %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_cap}]]
