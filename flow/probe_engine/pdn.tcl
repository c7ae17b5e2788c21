# =============================================================================
# pdn.tcl : top taps and power mesh up to M9
# =============================================================================

source flow/common/procs.tcl

open_stage 4_pins

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Rows are cut around each partition and macro by its halo, and every row
# piece gets a tap at both ends.
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rails and the M5 and M6 straps serve the top's own rows, and stop at the
# partitions. The M7 to M9 mesh runs over everything, and M9 carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width \
  -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -pitch $m8_strap_pitch -offset 4.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -pitch $m9_strap_pitch -offset 4.0 \
  -extend_to_boundary

# V6 and V8 arrays at the generator's default pitch break the deck's cut
# spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Partitions and macros
# -----------------------------------------------------------------------------

# The partitions bring their supplies out on M6, which the M7 straps cross.
# The core straps stop partition_pdn_halo short of a partition, inside the
# rows' halo, so that the M5 straps reach the outermost rail of the rows
# beside it. With the rows' halo here, the M5 straps stop at the first M6
# strap, and the outer VSS rail of each spine edge feeds its row from the
# rail's far ends, with a drop of 50% at SS.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {probe_bank probe_batcher} \
  -halo [list $partition_pdn_halo $partition_pdn_halo $partition_pdn_halo $partition_pdn_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The reorder-buffer macros have M4 supply rails. Their own M5 straps,
# macro_m5_pitch apart for each net and clear of the pin edges, cross the
# rails and meet the core's M6 straps. With the core's M5 straps alone,
# the macros drop 6.3% (VDD) and 7.5% (VSS).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width \
  -spacing [expr {$macro_m5_pitch / 2 - $m5_strap_width}] -pitch $macro_m5_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_stage 5_pdn
save_stage 5_pdn
