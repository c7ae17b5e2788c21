# ============================================================================
# settings.tcl : bank floorplan, pin, power and placement settings
# ============================================================================

set macro_masters {fakeram_256x128 fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core height over width, from the 200 x 135 um plan
set core_utilization 0.53
set core_aspect      0.675
set core_margin      1.08

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set line_macro       fakeram_256x128
set queue_macro      fakeregfile_128x64
set line_orients     {MY R0}
set queue_orients    {MY R0}
set queue_channel    6.0
set macro_halo       2.0

# Narrowest channel between a mirrored pair of line macros
set min_pair_channel 10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, span along the edge from its west or south end, and ports in order.
# The queue macros stand over the middle of the south edge, from 0.44 to
# 0.56 of its length, so no pin faces them.
set pin_groups {
  {south 0.02 0.42 {disp_valid disp_slot* disp_gen disp_line* disp_rob_addr* disp_row_id* disp_key*
                    fill_valid fill_slot* fill_data*}}
  {south 0.58 0.62 {clk rst_n scan_en test_mode scan_in* scan_out*}}
  {south 0.62 0.98 {result_valid result_hit result_rob_addr* result_row_id* result_payload*
                    release_valid release_slot*}}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The queue macros reach the grid only where M5 straps cross their M4
# rails, and at a 5.4 um pitch their VSS dropped 1.8%, over the 1% share of
# a partition. Three straps of each net now cross every 8.36 um macro.
set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_pitch   2.7
set m6_strap_width   0.288
set m6_strap_pitch   10.8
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
