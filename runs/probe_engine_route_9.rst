..
   ==========================================================================
   probe_engine_route_9.rst : top on the revised RTL and partitions
   ==========================================================================

=============================================================
Top Run 9: Fetch Output Buffer, Taller Batcher, Clock Feeds
=============================================================

1 Result
========

The top was rebuilt from synthesis on the RTL frozen again (window depth
64, fetch output buffer, commit f5db62f) and the partitions of
``partitions_route_4``, with the flow of commit b4b2a7e, at eight
threads, and judged by a whole sign-off run (``signoff run
signoff/probe_engine.toml -j 10 --record``). It is not signed off::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 9 pins over; worst fanout9597/A 0.4421 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000257 ns (at least 0), u_registers.control_table_base[8]$_SDFFE_PN0P_/QN to u_config.table_base_crossing[8]$_DFF_P_/D
   FAIL  clocks       8 of 13 items passed
         fail port_skew/func/SS/clk: 0.089096 ns (at most 0.04545), u_counters.event_captured[0]$_SDFF_PN0_/CLK at 0.6239, mean 0.5348; 4 of 505 port registers over
         fail slew/func/TT: 230.33 ps (at most 60), u_fill.beat_data[233]$_DFF_P_/CLK; 1 of 4774 pins over

The verdict, 41 minutes later at ten jobs::

   SIGNOFF FAIL probe_engine (not signed off): 25 passed; failed: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup meets at SS (+0.9 ps). Equivalence, the bench, coverage, mutants,
gate-level simulation, crossings, the grid, routing, LVS and the goals (the
frozen outline among them) pass. IR drop is 1.81% on VDD and 1.78% on VSS
(limit 2%), power 442.8 mW, wire 465,580 um. DRC passes with 0 markers in
the judged rules, on the 310 of 1,550 windows that the command draws
(438,180 markers in 16 rules that stock blocks break too are not judged).
The levels check failed on the batcher's verdict and, because the run
ended after commit 5b9865e changed the batcher's RTL, on both partitions'
reports being older than their RTL.

2 Fetch port
============

``fetch_ready`` now moves only the two pointers of the fetch output
buffer beside the west pins, and the batcher's ``fetch_ready`` pin is a
register. The path that set flat timing's worst setup in run 8 (-40.2 ps at
SS) is no longer among the worst paths of flat timing, and the threshold
trim that held it in run 8 had nothing to do on it. The top pins face
the batcher pins of the same name (commit 463ef61); the search through
the port logic that placed them before reached the clock net once the
buffer stood between port and batcher.

3 Clock tree
============

Partition feeds. With the batcher 194.9 um tall, its clock pin on its north
edge lies about 100 um from the trunk. Among the eight feed chains with the
nearest estimates, the best clocked the batcher 86.6 ps after its target of
402.0 ps at SS, and the next trial with 24 chains and every trunk net chose
the same: the trunk reaches the pin either about 100 ps early or late.
Feed chains may now take up to four delay buffers (commit b4b2a7e)::

   cts: u_batcher/clk fed from clknet_trunk_west_a through 4 repeaters and 4 delay buffers, -28.8 ps from its target of 402.0 ps
   cts: u_bank3/clk fed from clknet_trunk_west_0 through 7 repeaters and 1 delay buffers, 0.2 ps from its target of 440.0 ps
   cts: u_bank2/clk fed from clknet_feed_spine_west through 0 repeaters and 3 delay buffers, -3.5 ps from its target of 440.0 ps
   cts: u_bank1/clk fed from clknet_trunk_west_0 through 7 repeaters and 1 delay buffers, 0.9 ps from its target of 440.0 ps
   cts: u_bank0/clk fed from clknet_feed_spine_west through 0 repeaters and 3 delay buffers, -0.8 ps from its target of 440.0 ps

In flat timing of the routed netlists the partitions' mean flop arrivals
lie 4.0 to 24.8 ps after the top's mean at SS (16 to 45 ps in run 8).

West tap. On the global routes the setup and hold at the top fell to
-282.9 ps and -226.6 ps at SS before repair. The worst path ran between two
beat-tracker registers whose clocks differed by 189 ps::

   744.9  clock network delay (propagated)   u_beat_tracker.fetch_target_captured[4]
   555.7  clock network delay (propagated)   u_beat_tracker.beats_arrived[20][5]
   -313.1 slack (VIOLATED)

The top's flops west of the banks stand on three sides of the batcher (160
on its west edge, 302 in the channel east of it, 346 above it) and had one
tap, in the channel. The tree builder reached the west-edge flops from there
on straight wires, which the router takes around the batcher. Repair at
global route brought the stage to -36.1 ps of setup and met hold, and the
routed tree kept 300.6 ps of slew at the west tap's leaf buffers
(``scripts/clock_tree.tcl``). Commit d0949c0, made after this run, gives
the flops above the batcher and those on its west edge taps of their own
(regions bounded in y). On this run's placement, the tree stage then
levels the six taps to within 10 ps at SS (the west-edge tap 55.8 ps early
behind its twelve delay buffers), and the same beat-tracker path's clocks
on the global routes differ by 2.5 ps. That change has not been routed.

4 ECO and trim stages
=====================

The ECO stage read the extraction before the SDC (commit 36302a4) and
repaired setup, hold, slew and port skew::

   eco: before SS setup WNS   -22.4 ps TNS    -387.0 ps  SS hold WNS    13.6 ps TNS       0.0 ps  FF hold WNS    -8.8 ps TNS     -14.7 ps  slew 10  cap 0
   eco: round 1, 75 early port registers on 19 clock nets delayed
   eco: after  SS setup WNS    -0.3 ps TNS      -0.3 ps  SS hold WNS    18.4 ps TNS       0.0 ps  FF hold WNS     2.2 ps TNS       0.0 ps  slew 9  cap 0

The trim stage, timing as sign-off does, found one hold miss and trimmed a
buffer's flavour::

   trim: before func setup SS     0.9 ps TT   141.5 ps  func hold FF    -5.0 ps TT     7.7 ps  scan_shift hold FF     2.2 ps
   trim: place5477 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   trim: after  func setup SS     0.9 ps TT   141.5 ps  func hold FF    -0.3 ps TT     7.7 ps  scan_shift hold FF     2.2 ps

Sign-off read the same -0.26 ps on that endpoint. Both stages stay: the
ECO stage repaired 75 early port registers and the slew of one pin here,
and the trim stage worked on a miss that the tree left.

5 Own checks
============

``make -k checks`` on the routed netlists of sign-off runs
``partitions_route_4`` and this run:

====================== ================================================ =========
Check                  Figure                                           Verdict
====================== ================================================ =========
Flat timing, func      SS setup -38.8 ps (batcher window), FF hold      FAIL
                       -0.3 ps; TT met
Flat timing, shift     FF hold -0.3 ps; SS and TT met                   FAIL
Clock tree             skew 169.1 ps SS, 146.3 ps TT, 135.9 ps FF;      FAIL
                       129 pins over 60 ps at SS, worst 300.6 ps
Partition budgets      12 groups over at SS, 5 under hold at FF         FAIL
Channels               8 plain channels, widest 10.842 um               PASS
Scan shift             12 chains at the top (13,270 flops), 2 in the    PASS
                       batcher (5,380), every chain of every level
====================== ================================================ =========

The last part of the sign-off run, the DRC, is given in the final
section.

6 Before and after
==================

The table below compares this run with run 8 (window depth 17).

=========================== ===================== =====================
Figure                      Run 8                 Run 9
=========================== ===================== =====================
Top setup WNS, SS           +2.3 ps               +0.9 ps
Top hold WNS, FF            +0.15 ps              -0.26 ps
Flat timing, func SS setup  -40.2 ps (fetch_ready) -38.8 ps (batcher)
Skew across the levels, SS  152.7 ps              169.1 ps
Worst clock-tree slew, SS   135.0 ps (bank root)  300.6 ps (west tap)
Partitions' mean after top  16 to 45 ps           4.0 to 24.8 ps
Top cells, final            29,660                32,626
IR drop, VDD / VSS          1.80% / 1.78%         1.81% / 1.78%
Power (workload, TT)        434.2 mW              442.8 mW
DRC (judged rules)          0                     0
SLVT share, top             0.7%                  0.7%
=========================== ===================== =====================

7 Not run or open
=================

- The y-bounded clock regions (commit d0949c0) have been run through the
  tree stage and a global route only.
- DRC was judged on the command's own draw of 310 windows, not on the
  whole die.
- The batcher's window paths (``signoff/pending``), and with them the
  levels check and flat timing's setup.
- The partition budgets: the bank's fill and scan inputs and the batcher's
  configuration inputs are over, the bank's result outputs under hold.
