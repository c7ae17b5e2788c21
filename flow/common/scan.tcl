# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================

source flow/common/procs.tcl

open_stage 5_pdn

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace is broken on this kit, so each DFFHQN is rebuilt by hand as
# the SDFH of the same drive and flavor. Both have only QN. Until the chains
# are stitched, SI takes the flop's own QN, which adds no cell and no
# high-fanout tie net, and SE takes scan_en.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]

  set name     [$inst getName]
  set clock    [[$inst findITerm CLK] getNet]
  set data     [[$inst findITerm D] getNet]
  set output   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $output
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

report_stage 6_scan
save_stage 6_scan
