# ============================================================================
# place.tcl : legal placement and setup repair
# ============================================================================

source flow/common/procs.tcl

open_stage 7_global

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_stage legalized

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -verbose

# Sizing moves can leave a few slews over the limit.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set violations [check_placement -verbose]
if {$violations > 0} {
  error "place: $violations placement violations"
}

report_stage 8_place
save_stage 8_place
