# ============================================================================
# pdn.tcl : tap cells and power grid up to M6
# ============================================================================

source flow/common/procs.tcl

open_stage 4_pins

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut around each macro by its halo, which is the keep-out, and
# every row piece gets a tap at both ends.
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps become the supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The macros bring VDD and VSS out as M4 rails, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage 5_pdn
save_stage 5_pdn
