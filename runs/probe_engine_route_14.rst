..
   ==========================================================================
   probe_engine_route_14.rst : top on the batcher of partitions run 7
   ==========================================================================

=======================================================
Top Run 14: Top on the Rebuilt Batcher, Stopped at ECO
=======================================================


1 Result
========

The top's levels check needs each partition's SIGNOFF PASS on the GDS that
the top holds, so the top was laid out again on the batcher of partitions
run 7 (``runs/partitions_route_7.rst``) and the bank of run 6. The RTL is
that of commit 6d6a84b, the flow that of 56504fc up to detailed route, and
the stages started from run 11's placement at twelve threads, as in runs
12 and 13. The new batcher abstract differs from run 6's only in the lower
edge of its routing obstructions; the placement carries run 6's, the
larger.

The run reached a clean detailed route, 17 ps better at the tree and
55 ps better at global route than run 13, and then stopped in its ECO
stage: the first attempt's router left 170 markers that two rounds of
rerouting did not move, and a second attempt that routed the whole patched
netlist again had no marker but lost the clock tree's routing and with it
setup, hold and port skew. Neither ECO database goes on. The top has not
been signed off on the new batcher, so the README's top figures still come
from run 13.

2 Clock tree and global route
=============================

The tree stage made the same seven taps as run 13. The batcher's clock pin
is now fed from the west-north tap's delay chain through three delay
buffers, 8.5 ps early against its target of 464.7 ps, since the new
batcher's registers sit 208.7 ps behind its pin on average at SS. The
stage ended 17 ps better on setup than run 13::

   stage 10_cts       SS setup WNS     12.2 ps  TNS        0.0 ps  hold WNS     22.7 ps  TNS        0.0 ps
   stage 10_cts       FF setup WNS    202.8 ps  TNS        0.0 ps  hold WNS      2.4 ps  TNS        0.0 ps

Its hold repair inserted 3,430 buffers (run 13: 3,434) and is still not
capped by the level. Global route gave 27 register clock pins in the north
rows buffers of their own, stopped its hold repair at the 3% cap in both
rounds (1,176 and 1,212 buffers, 7 pads in the first) and had no
overflow::

   stage 11_grt       SS setup WNS      5.7 ps  TNS        0.0 ps  hold WNS     40.2 ps  TNS        0.0 ps
   stage 11_grt       FF setup WNS    190.4 ps  TNS        0.0 ps  hold WNS     18.7 ps  TNS        0.0 ps

Run 13 read -49.8 ps at SS here, on the batcher's ``probe_valid`` pin.

3 Detailed route
================

Detailed routing ended with no violation after 32 minutes, on 31,056
cells. Extracted, the routed database read::

   eco: before SS setup WNS   -47.4 ps TNS     -67.6 ps  SS hold WNS    11.6 ps TNS       0.0 ps  FF hold WNS     2.6 ps TNS       0.0 ps  slew 0  cap 0

4 ECO stage
===========

The first ECO attempt (flow of commit fb8206c) gave two register clock
pins over 58 ps of slew at SS clock buffers of their own, resized 80 cells
(72 of them to another threshold flavour) and added 8, and estimated
+29.1 ps at SS after the repair. It destroyed the wires of the 183 nets
that the patch changed. The detailed router then stood at 170 markers
from its fourth iteration to its 64th::

   Viol/Layer          M1     M2     M3     M4     V4     V5
   CutSpcTbl            0      0      0      0      2      6
   EOL                  0      6      3      1      0      0
   Metal Spacing       32     54     16      1      0      0
   Short                0     11      3      2      0      0
   eolKeepOut           0     21      9      3      0      0
   eco: round 1, 170 violations after detailed route
   eco: wires of 6314 nets at the markers destroyed
   eco: round 2, 170 violations after detailed route
   eco: wires of 12104 nets at the markers destroyed

The markers stand between the supply rails and tap clock nets
(``clknet_0_clknet_tap_west_north``, ``clknet_0_reg_clk`` and others) at
the tree's buffers, on nets whose pins the patch did not change: a copy of
the stage, stopped before routing, listed as changed only two leaf clock
nets, two nets of the spine-west tap and the two new buffers' nets. The
second round rerouted 6,314 nets around the markers and left the same
170, so the stage was stopped in its third round. Top run 4's first ECO
round had left 172 such markers.

The route stage had finished the same kind of guides with no marker, so
commit 3db4a23 lets a level destroy every signal wire in the ECO stage and
route the patched netlist whole (``eco_reroute_all``), which only the top
sets. That attempt destroyed the wires of 32,516 nets, and the router
finished with no marker after 31 minutes, but the clock nets had been
routed again too::

   eco: round 1, 0 violations after detailed route
   eco: after  SS setup WNS   -31.5 ps TNS     -31.5 ps  SS hold WNS     1.2 ps TNS       0.0 ps  FF hold WNS   -11.9 ps TNS    -547.6 ps  slew 0  cap 0
   eco: after  49 port registers of clk more than 40 ps after the mean of 629.4 ps

The repair had been sized on the old wires, and the new clock routes moved
49 port registers past the port skew window. The trim stage took hold at
FF only from -35.7 ps to -30.0 ps, and the run was stopped in its pad
stage. Commit af245e4 reverts the option.

5 Open
======

- The ECO stage on this routed database. The markers stand on unchanged
  clock nets, so the likely cause is the stage's full global route, which
  makes new guides for every net, so that wires of untouched nets may no
  longer lie in their guides. An incremental global route about the patch
  (``global_route -start_incremental`` before the edits, ``-end_incremental``
  after the wires are destroyed) keeps the other guides; it has not been
  tried.
- Then trim, pads, GDS, the top's whole sign-off run and the own checks on
  the new batcher.
- The tree stage's hold repair is still not capped by the level.
