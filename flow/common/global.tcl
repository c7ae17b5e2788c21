# ============================================================================
# global.tcl : timing-driven global placement and port buffers
# ============================================================================

source flow/common/procs.tcl

open_stage 6_scan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

buffer_ports

# The resizer leaves nets under case analysis alone, so the test pins are
# freed while their nets are buffered. Every later stage reads the SDC again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

report_stage 7_global
save_stage 7_global
