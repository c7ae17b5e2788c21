..
   ==========================================================================
   probe_engine_route_10.rst : top on partitions run 5, to GDS
   ==========================================================================

=================================================
Top Run 10: Test Nets, Late Registers, New Views
=================================================

1 Result
========

The top was rebuilt from its floorplan on the partitions of run 5 (the
bank on its new budgets, the batcher with its compare copies), at eight
threads, with the flow of commits 771621e to 87c13d7 and the y-bounded
clock regions of commit d0949c0. Detailed routing took 60 minutes and
ended with no violation, after holding 61 through two iterations of about
7 minutes each. The routed and extracted database, as the ECO stage read
it before any repair, against run 9's::

   run 9:  eco: before SS setup WNS   -22.4 ps TNS    -387.0 ps  SS hold WNS    13.6 ps TNS       0.0 ps  FF hold WNS    -8.8 ps TNS     -14.7 ps  slew 10  cap 0
   run 10: eco: before SS setup WNS   -26.4 ps TNS    -307.6 ps  SS hold WNS    -4.0 ps TNS      -4.0 ps  FF hold WNS    -9.0 ps TNS     -72.6 ps  slew 0  cap 0
   run 9:  eco: before 75 port registers of clk more than 30 ps before the mean of 569.7 ps
   run 10: eco: before 0 port registers of clk more than 30 ps before the mean of 558.4 ps
   run 10: eco: before 0 port registers of clk more than 40 ps after the mean of 558.4 ps

The slew misses of the test nets are gone (10 pins to none) and no port
register is outside its window before the ECO stage. The ECO stage added
113 cells and resized 59, rerouted 378 nets with no violation, and met
every corner on its own figures::

   eco: after  SS setup WNS    19.2 ps TNS       0.0 ps  SS hold WNS    14.2 ps TNS       0.0 ps  FF hold WNS     4.9 ps TNS       0.0 ps  slew 0  cap 0
   eco: after  2 port registers of clk more than 40 ps after the mean of 559.0 ps

The trim stage, which times one corner a session as sign-off does, read
+19.2 ps of setup at SS and +4.6 ps of hold at FF in both modes and found
nothing to trim, so the top meets its worst setup and hold without a
threshold trim::

   trim: round 1, no endpoint under 1.0 ps of hold with cells to trim

Two port registers stand more than 40 ps after the mean on the stage's
derated figures, about 37.5 ps on sign-off's, against its limit of 45.5
ps. The GDS was written.

A sign-off run of the slack, clocks and electrical groups alone
(``signoff run signoff/probe_engine.toml --only slack,clocks,electrical``)
passed every item of the three groups and failed only on the pending rows
of run 9, under which nothing failed any more::

   pass setup/func/SS: 0.019231 ns (at least 0), u_reorder_buffer.u_order_queue.read_pointer[5]$_SDFFE_PN0P_/QN to u_reorder_buffer.u_order_queue.head_bank[1]$_DFFE_PP_/D
   pass hold/func/FF: 0.00463 ns (at least 0), bucket_data[140] to u_fill.beat_data[140]$_DFF_P_/D
   pass hold/scan_shift/FF: 0.005178 ns (at least 0), u_clock_reset.u_core_sync.first_stage$_DFF_P_/QN to u_clock_reset.u_core_sync.sync_out$_DFF_P_/D
   pass port_skew/func/SS/clk: 0.041076 ns (at most 0.04545), u_counters.event_captured[0]$_SDFF_PN0_/CLK at 0.5654, mean 0.5244; 0 of 505 port registers over
   pass slew/func/TT: 38.651 ps (at most 60), u_reorder_buffer.g_slice[1].u_slice.entry_valid[56]$_SDFFE_PN0P_/CLK; 0 of 4774 pins over
   pass slew/func/SS: 0 pins over; worst place6630/A 0.2931 ns (at most 0.32)

The rows ``probe_engine:slack``, ``probe_engine:electrical`` and
``probe_engine:clocks`` were removed from ``signoff/pending``.

=================================== ============== ==============
Sign-off item                       Run 9          Run 10
=================================== ============== ==============
Setup, SS                           +0.9 ps        +19.2 ps
Hold, FF                            -0.26 ps       +4.63 ps
Pins over the slew limit, SS        9 (442 ps)     0 (293 ps)
Port skew, SS                       89.1 ps        41.1 ps
Clock-pin slew, TT                  230.3 ps       38.7 ps
=================================== ============== ==============

Up to global route, the run gained on run 9 at every stage that times
the clock (SS, in ps):

==================================== ============== ==============
Stage                                Run 9          Run 10
==================================== ============== ==============
placement, ideal clock               +32.9          -12.9
placement, global-route estimate     -177.5         -152.3
  TNS                                -14,500.4      -5,800.2
clock tree, after repair             -18.6          +11.1
global route, before repair          -282.9         -205.7
global route, FF hold before repair  -226.6         -133.6
global route, after repair           -36.1          +0.4
  FF hold after repair               +20.0          +20.0
==================================== ============== ==============

2 Test nets round the batcher
=============================

The nine slew misses of run 9 (442 ps at SS) were the ``scan_en`` and
``test_mode`` trees. The test pins stand below the batcher's south-west
corner, the repair grew the trees north along the die's west edge, and
the routed nets then crossed the batcher, which the top can cross
east-west only on M8, by detours round its north end. Placement now hangs
every load of those nets that is not west of the batcher on a buffer at
its south-east corner::

   place: scan_en, 4514 loads moved behind side_buffer_scan_en
   place: test_mode, 6 loads moved behind side_buffer_test_mode

The routed database of run 10 has no pin over its slew limit at SS on the
ECO stage's extraction (section 1).
A count of the nets with pins on both sides of the batcher on the run's
placement gave 68, against 75 in run 9: the rest are mostly the fill
path's beat registers (``u_fill.beat_data``), which the placer puts beside
the batcher's west edge as often as above it, since their wire length is
the same either way. That is not yet addressed.

3 Clock
=======

The six clock regions of commit d0949c0 were built for the first time in
a whole run. Five taps landed within 9 ps of the slowest, and the
``west_edge`` tap, which hangs on the trunk next to the clk pin, stayed
55.8 ps early behind the limit of 12 delay buffers::

   cts: tap west_edge behind 12 delay buffers, its flops at 530.4 ps against 586.2 ps

The partitions' feeds landed within 5.2 ps of their targets, and the
register clock gate 27.8 ps after its own. Before global route, the clock
fixes moved the three port registers that were more than 40 ps late to a
leaf net nearer the mean, and delayed 138 early ones (60 in a second
round)::

   grt: u_fill.beat_data\[188\]$_DFF_P_ moved from clknet_leaf_46_clknet_tap_spine_west to clknet_leaf_18_clknet_tap_west_north
   grt: round 1, 3 of 3 late port registers moved
   grt: round 1, 138 early port registers on 15 clock nets delayed
   grt: clocks 0 port registers of clk more than 40 ps after the mean of 592.1 ps

The west-edge tap's 167 flops remain about 56 ps early, which the clock
tree check across the levels will count. A tap may now take up to 24
delay buffers. The tree stage alone, run again in a copy of the build
folder on this run's stitched database, then gave that tap 14 and left
its flops 7.7 ps before the slowest region's::

   cts: tap west_edge behind 14 delay buffers, its flops at 578.5 ps against 586.2 ps

4 Not run
=========

The whole sign-off run (DRC, LVS, IR drop, levels and the other groups)
and the own checks (flat timing, clock tree, budgets, scan shift) did not run on
this top before the session ended.
