# ============================================================================
# settings.tcl : batcher floorplan, pin, power and placement settings
# ============================================================================

set macro_masters {fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The width is kept from the first outline, so the batcher grows along the
# west column beside the two bank rows. The height was derived from the
# synthesized area at depth 64 at 55% (192.780 um of core) and is frozen
# with the RTL, so that the outline no longer follows the netlist.
set core_utilization  0.55
set core_width_fixed  47.142
set core_height_fixed 192.780
set core_margin      1.08

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set buffer_macro     fakeregfile_64x64
set buffer_orient    MY
set west_channel     10.0
set macro_halo       2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, span along the edge from its west or south end, and ports in order
set pin_groups {
  {west  0.30 0.70 {probe_valid probe_ready probe_row_id* probe_key*}}
  {west  0.72 0.95 {fetch_valid fetch_ready fetch_request*}}
  {east  0.25 0.75 {order_valid order_bank* disp_valid disp_bank* disp_slot* disp_gen disp_line*
                    disp_rob_addr* disp_row_id* disp_key* release_valid* release_slot* rob_credit*}}
  {north 0.05 0.95 {clk rst_n cfg_enable cfg_flush cfg_table_bits* cfg_table_base* flush_busy idle
                    fetch_hold scan_en test_mode scan_in* scan_out*}}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The probe-buffer macros reach the grid only where M5 straps cross their
# M4 rails, and at a 5.4 um pitch their VDD dropped 2.1%, over the 1% share
# of a partition. Three straps of each net now cross every 8.36 um macro.
set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_pitch   2.7
set m6_strap_width   0.288
set m6_strap_pitch   5.4
set tap_distance     25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
set top_routing      M6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Macro clock buffers hang one level above the nets of the leaf buffers'
# drivers, and tree buffers are sized up to 50 ps of slew at SS.
set macro_feed_levels 1
set clock_slew_target 50.0

# ----------------------------------------------------------------------------
# Clock fixes
# ----------------------------------------------------------------------------

# Registers on port paths must be clocked within 5% of the period (45 ps)
# of the mean arrival. With the macro buffers below the root net, one
# bank register on the fill path reads 46.0 ps early at SS. Those more
# than 30 ps early at SS, with derates, get a delay buffer ahead of their
# clock pins.
set eco_port_skew {clk 30 BUFx4_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The window's insertion paths read 43 ps worse once routed and extracted
# than on the global routes (+4.1 ps after repair at global route, -38.8 ps
# at SS after extraction), and the ECO stage's setup repair crashes on that
# many endpoints. Setup is therefore repaired 15 ps above the SDC at global
# route. A 40 ps margin puts 2,984 endpoints under it, and the repair does
# not finish in 12 minutes.
set grt_setup_margin 15

# ----------------------------------------------------------------------------
# Threshold trim
# ----------------------------------------------------------------------------

# With the four compare copies the routed batcher read -2.3 ps at SS on one
# window endpoint, and the ECO stage's setup repair stopped on signal 11 in
# the router's callback at its first threshold swap. Its repair is off, so
# the ECO stage writes the routed database unchanged, and the trim stage
# makes that swap in sessions without the router: the worst endpoint under
# 2 ps of setup at SS gets the best flavours of the 5 cells nearest it, 3
# endpoints at most.
#
# Before those rounds, every cell but the flops on the paths under 5 ps of
# setup at SS is made SLVT, since five cells a path do not recover the
# window's insertion paths. From -11.0 ps on the routed batcher, the
# rounds alone reach -4.0 ps and this step (31 cells) reaches +15.1 ps,
# with hold at FF unchanged at +13.4 ps.
set eco_repair        0
set trim_setup_margin 2.0
set trim_cells        5
set trim_rounds       3
set trim_setup_paths  5
