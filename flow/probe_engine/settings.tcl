# =============================================================================
# settings.tcl : top floorplan, pin, power and placement settings
# =============================================================================

set macro_masters {fakeregfile_128x64}

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# The routed partitions' abstracts, and their Liberty views of each corner,
# which read_corner loads with the cells.
set partition_levels {probe_bank probe_batcher}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Spine between the bank rows, plain channels beside the bank columns, and
# margins in um. The east column holds the reorder-buffer pairs and a band
# of retirement and register logic west of them.
set core_margin     1.08
set spine_height    35.1
set channel_width   10.8
set edge_margin     5.4
set west_margin     5.4
set east_logic      10.8

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Each reorder-buffer slice is a mirrored pair that shares a pin channel.
set rob_macro       fakeregfile_128x64
set rob_orients     {MY R0}
set rob_channel     10.8
set rob_gap         1.08
set rob_east_margin 2.16
set macro_halo      2.16

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_track            0.048
set pin_pitch            0.192
set pin_depth            0.204

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# M1 and M2 rails, M5 and M6 straps over the top's own rows, and the mesh on
# M7 to M9. M7 crosses the partitions and meets their M6 supply pins.
# M7 and M8 are 5.4 um apart for each net. At 10.8 and 21.6 um, the M7
# straps between two M8 straps carry each reorder-buffer macro's current
# alone, and the top drops 5.1% (VDD) and 6.5% (VSS) at SS.
set rail_width      0.018
set m5_strap_width  0.12
set m5_strap_pitch  5.4
set macro_m5_pitch  1.08
set m6_strap_width  0.288
set m6_strap_pitch  5.4
set m7_strap_width  0.544
set m7_strap_pitch  5.4
set m8_strap_width  1.6
set m8_strap_pitch  5.4
set m9_strap_width  1.6
set m9_strap_pitch  21.6
set tap_distance    25
set partition_pdn_halo 1.08

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density   0.60

# The flow's own design repair limits. Nets of 120 to 180 um that pass on
# the estimates read up to 405.8 ps of slew once extracted (limit 320 ps),
# and a BUFx24 driving 122 loads reads 347.9 ps at FF. Long nets get
# repeaters, repair keeps 20% of slew in
# hand, and no net drives more than 32 loads.
set repair_wire_length 120
set repair_slew_margin 20
set repair_max_fanout  32
set top_routing     M7

# Registers that drive these partition pins are placed beside them, offset
# in database units. They stand 10.8 um out, which leaves the strip
# between these registers and the batcher's north edge to the pins' wires
# and buffers. At 3 um, the ECO stage's hold buffers crowd that strip and
# the detailed router leaves markers there.
set boundary_registers {u_batcher {cfg_* rst_n}}
set boundary_offset    10800

# Top registers that capture these partition outputs are placed within
# the reach (um) of the pin, after global placement. The pin leaves the
# top 500 ps, of which setup, uncertainty and the batcher's clock lead on
# the capture take about 120 ps. The repeated net reads 1.13 ps/um. With
# the capture 422 um from the pin, where the placer puts it, its own loads
# (the status read and the TABLE_BASE load) have 273 ps of setup slack at
# SS. At 280 um the budget keeps about 60 ps and that slack about 110 ps.
set boundary_captures      {u_batcher {idle}}
set boundary_capture_reach 280

# Top input ports whose paths to the partition are held with dont_touch
# from placement on, and the buffer for other loads on those nets
set held_port_nets     {u_batcher {probe_valid probe_key* probe_row_id*}}
set held_branch_master BUFx2_ASAP7_75t_SL

# Test nets whose loads east of or above the batcher get a buffer of their
# own at its south-east corner
set side_nets {u_batcher BUFx12f_ASAP7_75t_R {scan_en test_mode}}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Trunk buffers as {name parent x y}, in um: from the clk pin below the
# batcher up the channel beside it and east along the spine centre
# (151.5 um) to the middle of the die, then out west and east. Each region
# of flops, by its x range and optional y range, gets a tap fed from one
# trunk node. The batcher reaches down to 54 um, so the channel node
# west_a splits the 158 um from the pin to the spine. The top's flops west
# of the banks stand on three sides of the batcher. A single tap in the
# channel reaches those on its west edge only around it, and on the global
# routes clocks them 189 ps after the rest. The flops above the batcher
# and those along its west edge therefore have taps of their own. The rows
# north of the north banks hold configuration and counter flops that the
# spine taps cannot reach but across a bank. A leaf of the spine_east tap
# that feeds two of them over bank 1 runs through 133 um of wire (251 ps
# of slew and 84 ps of wire delay at FF on the global routes), and hold
# repair cannot close the scan path into one of them (-38.1 ps). Those rows
# get taps of their own: the rows above bank 0 from the trunk's node at
# the batcher's north-east corner, up the channel west of the bank, and
# the rows above bank 1 from the trunk's east end, up the channel east of
# it. A single tap at the centre of all of them, fed from the east end,
# would clock the five west-most configuration flops about 140 ps after
# the mean, because its flops span 290 um of rows and its feed wire runs
# 290 um around bank 1 (215.9 ps of slew at the tap's input).
set clock_trunk {
  {pin    {}     3.0   51.0}
  {west_a pin    61.2  100.0}
  {west_0 west_a 61.2  151.5}
  {west_n west_0 61.2  251.0}
  {west_1 west_0 160.0 151.5}
  {root   west_1 259.5 151.5}
  {west_2 root   160.0 148.8}
  {west_3 west_2 61.2  148.8}
  {east_1 root   358.0 151.5}
  {east_2 east_1 457.0 151.5}
}
set clock_regions {
  {west_north 0.0   61.2   west_n 249.0 1000.0}
  {north_west 61.2  259.5  west_n 296.4 1000.0}
  {north      259.5 457.0  east_2 296.4 1000.0}
  {west_edge  0.0   6.5    pin    0.0   249.0}
  {west       0.0   61.2   west_3}
  {spine_west 61.2  259.5  west_2}
  {spine_east 259.5 457.0  east_1}
  {east       457.0 1000.0 east_2}
}

# Hold of the paths from and to the divided register clock is repaired in
# a session of the fast corner alone (hold.tcl), 20 ps above the SDC to
# cover routing, because later stages leave those paths alone.
set hold_corner        FF
set hold_corner_clocks {reg_clk}
set hold_margin        20

# Hold repair after global and detailed routing stops at 3% of the
# instances in buffers and pads the flop inputs that it leaves
# (capped_hold_repair). Uncapped, it can stall on one scan input at
# -23.7 ps after 400 to 700 buffers and then add about one buffer a pass
# with no gain for thousands of passes.
set hold_buffer_percent 3
set hold_pad_cell       BUFx2_ASAP7_75t_R
set pad_setup_guard     60

# Flop inputs under 3 ps of hold at FF after the trim get pads
# (flow/common/pad.tcl).
set pad_hold_margin     3

# Macro clock buffers hang one level above the nets of the leaf buffers'
# drivers, and tree buffers are sized up to 50 ps of slew at SS.
set macro_feed_levels 1
set clock_slew_target 50.0

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The AXI inputs are timed against reg_clk in the functional mode and
# against clk in the shift mode, where they miss hold at FF by up to
# 34 ps. For axi_wdata[1], a session of FF alone reads +24.9 ps against
# reg_clk and sign-off reads -34.2 ps against clk, 59 ps apart. The ECO
# stage therefore checks their hold 69 ps early against reg_clk (10 ps of
# margin).
set shift_hold_inputs {axi_*}
set shift_hold_clock  reg_clk
set shift_hold_offset 69

# Registers on port paths must be clocked within 5% of the period (45 ps)
# of the mean arrival. Without a fix, 39 of 371 such registers of clk, the
# fetch-data registers under the west tap, are up to 59 ps early at SS.
# Those more than 30 ps early here (late arrivals with derates, about 3%
# above the sign-off figures) get a delay buffer ahead of their clock pins.
# One register on a branch net of the west tap reads 61.8 ps of clock-pin
# slew at TT (limit 60) and 68.2 ps at SS here, so register clock pins over
# 58 ps at SS get a buffer of their own.
#
# Port registers late by more than 40 ps here move one level up their tree.
# The delay buffers for early ones cannot help late ones such as
# u_counters.event_captured[0] (89.1 ps after the mean at SS) and three
# registers of the fetch output buffer (55 ps after it).
set eco_port_skew  {clk 30 BUFx4_ASAP7_75t_L 40}

# The reset pins' registers count as port registers, as sign-off counts
# them. Otherwise the global-route stage's slew fix, which leaves port
# registers on their leaves, can give the rst_n synchronizer's first stage
# a clock buffer of its own, 79.3 ps after the mean at SS. At the top each
# reset pin feeds only a synchronizer's first stage. The partitions' stages
# leave their reset inputs out, since sign-off reads those registers
# within the limit.
set port_register_resets {rst_n reg_rst_n}
set eco_clock_slew {58 BUFx4_ASAP7_75t_L}

# The ECO's setup repair times the nets of the cells that it resizes on
# Steiner estimates, which read better than the reroute's extraction. With
# a margin of 5 ps the estimate reads +6.8 ps where the extraction reads
# -25.5 ps at SS, and a margin of 20 ps still leaves -15.1 ps. It therefore
# repairs 40 ps above the SDC.
set eco_setup_margin 40

# Flat timing of both levels (scripts/flat_timing.tcl, func FF) reads hold
# into bank 0 at -32.3 ps on the routed databases, where the top with the
# bank's view reads -7.4 ps. The ECO stage asks 30 ps more hold slack at
# every partition data input.
set partition_hold_guard 30

# The batcher's cfg_table_base pins can take 1,003 ps of slew at SS from a
# BUFx3 over 236 um of wire, which the batcher's view does not limit, and
# dozens of partition inputs can exceed the 320 ps that the kit's cells
# allow at their inputs. Partition data inputs over
# 320 ps at SS get a buffer beside the pin, and setup repair follows.
set eco_input_slew {320 BUFx4_ASAP7_75t_L}

# Should the ECO stage's reroute still leave router markers after its four
# rounds, the routed database goes on unrepaired and sign-off judges it, so
# that the flow reaches GDS and sign-off in one make run.
set eco_on_markers unrepaired

# After hold repair, a hold miss left at FF gets the SLVT hold trade of the
# ECO stage (eco.tcl), with hold repair by SLVT buffers down to 10 ps of
# setup slack. On fetch_ready, the ECO stage's session of both corners
# reads setup 9.4 ps higher and hold 7.8 ps lower than sign-off's session
# of one corner, so 10 ps here is about 2 ps at sign-off.
set eco_trade_setup_margin 10

# The threshold trim (trim.tcl) times the routed database as sign-off does,
# one corner a session, and trims the flavours of the 5 cells nearest each
# endpoint that misses hold at FF, or holds it by less than 1 ps, on its
# worst path, 3 endpoints at most.
set trim_hold_margin 1.0
set trim_cells       5
set trim_rounds      3

# Before those rounds, every cell but the flops on the paths under 10 ps of
# setup at SS is made SLVT. This also serves a routed database that the
# ECO stage passes on unrepaired after its reroute leaves markers. On such
# a database, 51 cells made SLVT can take setup at SS from -40.1 ps to
# +10.2 ps, with hold at FF unchanged at +6.6 ps.
set trim_setup_paths 10
