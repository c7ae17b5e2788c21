..
   ==========================================================================
   probe_engine_route_1.rst : top, clock tree and first detailed route
   ==========================================================================

=============================================
Top Run 1: Clock Tree and First Detailed Route
=============================================

1 Result
========

The top was taken from its placement through scan stitching, clock tree,
global route and detailed route by the shared stage scripts, on the
partitions' views of their second routed runs and with the east logic band
narrowed from 16.2 to 10.8 um. Detailed route at six threads ended with no
violation after 36 minutes::

   route: 0 violations after detailed route
   stage 12_route     cells  31082  cell area   3994.1 um2  macro area 103744.7 um2  utilization  72.8%

The run was a trial. The batcher's grid was changed in the same session,
so the top is rebuilt on the new views in run 2, and no signoff run was
made on this database. The clock tree needed three changes before its
figures were usable, which are recorded here.

2 Clock tree
============

The first tree put the five partitions and the register clock gate on the
builder's macro tree, which it balanced against the register tree with a
chain of delay buffers. The batcher's clock pin was clocked 500 ps after
the top's flops::

   0.0    0.0   clock clk (rise edge)
  ...
  23.8  731.8 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_L)
  ...
  15.7  995.7 ^ u_batcher/clk (probe_batcher)

and the flops behind the register clock gate 640 ps after the flops that
launch into them. Hold repair then added 20,000 buffers and setup missed
by 406 ps. The partitions' clock pins and the gate's clock pin are now
held back like the macros', and hung on the built tree by trial, so that
the partition's flops (its view's insertion delay behind the pin) and the
gate's flops fall on the mean of the top's flops.

With one tree over the whole die, the branch points stayed in the channel
between the bank columns, and a leaf cluster west of the banks was driven
through 360 um of wire. The flops west of the banks were clocked at 700 to
775 ps at SS, those in the east column at 513 to 605 ps. Feeding each
region's tap from a far trunk net to delay it made things worse, because
the long wires loaded the trunk and every round of balancing moved all
taps later (606, 718, then 824 ps).

The tree now has a trunk of its own. It runs from the ``clk`` pin to the
middle of the spine and from there west and east, and each of the four
regions (west, spine west, spine east, east column) has a tap fed from its
trunk node through a feed buffer. Delay buffers ahead of the taps reached
first bring every region's mean arrival within 10 ps of the slowest::

   cts: tap west behind 1 delay buffers, its flops at 577.7 ps against 567.6 ps
   cts: tap spine_west behind 4 delay buffers, its flops at 576.2 ps against 567.6 ps
   cts: tap spine_east behind 1 delay buffers, its flops at 561.2 ps against 567.6 ps
   cts: tap east behind 0 delay buffers, its flops at 567.6 ps against 567.6 ps
   cts: u_batcher/clk fed from clknet_delay_spine_west_0, -9.8 ps from its target of 454.8 ps

3 Figures
=========

The table below gives the stage figures of the final tree, with setup at
SS and hold at FF on estimated or global-route parasitics.

================== ============ ============ ============ ==========
Stage              Setup WNS    Setup TNS    Hold WNS     Cells
================== ============ ============ ============ ==========
Tree, before repair -334.4 ps   -1,837.8 ps               21,949
After tree repair   -49.8 ps    -624.4 ps    -30.4 ps     27,862
Global route        -257.9 ps   -4,637.7 ps  -51.4 ps
After two repairs   -24.8 ps    -306.8 ps    -16.7 ps     31,082
Detailed route      0 violations                          31,082
================== ============ ============ ============ ==========

Hold repair after the tree added 5,887 buffers. Part of them are not
needed. With the slow and fast corners in one session, the register clock
(``reg_clk``, divided at the clock gate) gets the slow corner's latency up
to the gate at the fast corner too, so paths from ``clk`` into ``reg_clk``
flops show up to 200 ps of hold miss at FF that a one-corner analysis does
not. The cost is area (8.5% of the free core) and some setup slack on
those paths, which start a full ``reg_clk`` cycle early.

The worst setup paths at global route were the register read data into
``reg_clk`` flops (-24.8 ps) and the core reset into the batcher's
``fetch_ready`` gate, which crosses the die in seven buffers (-16.2 ps).

4 Not done
==========

No extraction, signoff run, ECO or GDS was made on this database. The
channel check passed on it (10.758 um from banks 1 and 3 to the
reorder-buffer macros).
