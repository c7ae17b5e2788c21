..
   ==========================================================================
   partitions_route_5.rst : bank budgets and the batcher's compare copies
   ==========================================================================

=====================================================
Partitions Run 5: Bank Budgets and Compare Copies
=====================================================

1 Result
========

The bank was closed again to a new budget set, and the batcher was built
with the four compare copies of commit 5b9865e, both at four threads and
judged by the signoff command on their final databases. The bank signs
off, and the batcher meets every limit and is open on one tool row::

   SIGNOFF PASS probe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN probe_batcher (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2 Bank budgets
==============

The budgets check on top run 9 (``scripts/partition_budgets.tcl``) read
the top's side of four bank port groups over the 500 ps that the bank was
closed to, and the bank's result outputs under their hold budget::

   budgets: func SS FAIL u_bank2 bank_inputs setup 602.9 ps against a budget of 500 ps at u_bank2/fill_data[248]
   budgets: func SS FAIL u_bank3 bank_inputs setup 646.5 ps against a budget of 500 ps at u_bank3/scan_in[1]
   budgets: func SS FAIL u_bank3 bank_outputs setup 602.6 ps against a budget of 500 ps at u_bank3/scan_out[1]
   budgets: func FF FAIL u_bank3 bank_outputs hold -32.6 ps against a budget of 0 ps at u_bank3/result_payload[59]

The fill data reaches the west banks from the fill registers beside the
batcher, the reset comes from one distribution register (520.2 ps), and
the scan ports join chains that hop between the levels. Each of these
groups now has a budget of its own in the bank's SDC (fill 650 ps, reset
560 ps, scan_in 700 ps, scan_out 650 ps), and the result and release
outputs are held 50 ps past the reference (minimum output delay -50 ps).
The bank's inside share of those paths falls to 232 ps (fill), 322 ps
(reset) and 182 ps (scan_in).

The tree stage's hold repair then asked for 1,739 buffers and stopped on
the resizer's cap of 20% of the instances (RSZ-0060). The cap is now 30%,
and the stage added 1,872 hold buffers (1,714 before). The bank's stages:

=================== ============ ============ =========
Stage               Run 4        Run 5        Cells, 5
=================== ============ ============ =========
placement           +61.1 ps     +61.1 ps     4,734
clock tree          (not kept)   +18.1 ps
global route        (not kept)   -0.0 ps
routed, extracted   (not kept)   -15.2 ps
ECO                 +94.6 ps     +5.5 ps      7,751
sign-off setup, SS  +92.0 ps     +5.9 ps
sign-off hold, FF   +9.0 ps      +3.4 ps
power               80.2 mW      80.4 mW
=================== ============ ============ =========

The ECO stage resized 15 cells and added 4 for the routed bank's misses
(-15.2 ps, TNS -51.7 ps, two slew pins). Sign-off read port skew 22.4 ps
and clock-pin slew 37.3 ps. The bank keeps 5.9 ps of setup, against 92.0
ps before, because the narrower inside budgets bind now.

3 Batcher
=========

The batcher came from release run 4 (``runs/release_4.rst``), a clean
clone of commit 4961c45, whose ECO stage crashed at its first threshold
swap on the routed database with one endpoint at -2.3 ps. In the working
build its ECO stage ran with ``ECO_REPAIR=0``, which writes the routed
database on with its extraction, and the trim stage, which now also takes
a setup miss, swapped five masters on that endpoint's path::

   trim: before func setup SS    -2.3 ps TT   108.0 ps  func hold FF    15.8 ps TT    27.0 ps  scan_shift hold FF    15.8 ps
   trim: round 1, u_window.aged[2066]$_DFF_P_/D at -2.3 ps, cells place4176 _30740_ _30741_ place3483 place3482
   trim: round 1, flavours SL SL L SL SL: least slack 16.8 ps (setup 16.8, hold 37.1), was -2.3 ps
   trim: after  func setup SS    16.8 ps TT   108.0 ps  func hold FF    15.8 ps TT    27.0 ps  scan_shift hold FF    15.8 ps

The five endpoints under 2 ps shared those cells, a select buffer chain of
the window's insertion, so one round lifted the design's worst setup at SS
to +16.8 ps. The trim ran in a copy of the build folder on the same ECO
database and its database was copied in. The timing views that the top
reads were written before the trim. A view written after it differs in
one value of the slow view, by 0.0004 ps.

The batcher's first sign-off run failed on its pending setup row, under
which nothing failed any more, and on the random half of the RTL check::

   fail random: 2 differences from the RTL in 64 random runs of 20000 cycles: fetch_request[32] in cycle 0, fetch_request[63] in cycle 0

The fetch request register has no reset and carries ``bucket[1:0]`` twice,
in its top two bits and at the foot of its bucket field. Synthesis merged
each pair into one flop, so the netlist cannot take the two random start
values that the RTL's two registers take in cycle 0, and every later cycle
agrees. The command's own equivalence check passed 6 of 6. The row stands
in ``signoff/pending`` as a tool row, and the second run gave the verdict
above. Its figures, against partitions run 4:

=========================== ============== ==============
Figure                      Run 4          Run 5
=========================== ============== ==============
Setup, SS                   -38.8 ps       +16.8 ps
Hold, FF                    +17.1 ps       +15.8 ps
Port skew, SS               (pass)         26.9 ps
Clock-pin slew, TT          29.7 ps        23.9 ps
IR drop                     0.68%          0.68%
Power                       31.0 mW        31.0 mW
Synthesized cells           33,348         33,228
Placed cells                (not kept)     37,203
SLVT share                  18.8%          19.9%
=========================== ============== ==============

4 Not run
=========

The bank's own flat checks at four placements wait for the top run on
these partitions (top run 10).
