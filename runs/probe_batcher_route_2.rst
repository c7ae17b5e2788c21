..
   ==========================================================================
   probe_batcher_route_2.rst : batcher, clock clusters and grid pitch
   ==========================================================================

=============================================
Batcher Run 2: Clock Clusters and Grid Pitch
=============================================

1 Result
========

The fixes of run 1 and those of the bank's run 2 were taken from the
floorplan with ``make build/probe_batcher/final.gds`` at four threads, and
judged by ``signoff run signoff/probe_batcher.toml --out
build/signoff/probe_batcher.full -j 8 --record`` (5 minutes). The layout
routed clean with no global-route overflow, and timing, clocks, DRC, LVS
and gate-level simulation passed. Only the IR drop still misses::

   SIGNOFF FAIL probe_batcher (not signed off): 25 passed; failed: clocks,
   record; open: ir
   fail drop/VDD: 1.1433 % (at most 1), 8 mV at u_probe_buffer.u_regfile_low.u_macro (15.304, 74.4)
   fail drop/VSS: 1.1121 % (at most 1), 7.79 mV at u_probe_buffer.u_regfile_low.u_macro (15.304, 74.4)

The checks clocks and record failed only on rows of the open-items list
that no longer match a failure. The run wrote the batcher's figures to
``runs/signoff.csv``.

2 Changes
=========

The changes below followed from the failures of run 1 and from the bank.

==================== ===================================== ===================================
Stage                Run 1                                 Run 2
==================== ===================================== ===================================
Power grid           M5 straps at 5.4 um                   M5 straps at 2.7 um
Clock tree           default clusters                      12 flops within 25 um
Macro clock pins     on the nearest leaf                   a BUFx12 each, fed two levels
                                                           above the leaf's input net
Clock routing        M2 to M6                              M4 to M6
Hold margin, global  10 ps                                 20 ps
==================== ===================================== ===================================

The wider hold margin cost 1,475 hold buffers at global route, where run 1
needed 6, and took the utilization from 62.5% to 63.7%. The denser straps
slowed detailed route from 19 to 21 minutes (7,379 markers after the first
pass, against 3,767).

3 Figures
=========

The table below compares the two runs, with slack at SS for setup and at
FF for hold.

===================== ================ ================
Figure                Run 1            Run 2
===================== ================ ================
Setup WNS, own RCX    11.1 ps          23.8 ps
Hold WNS, own RCX     9.5 ps           17.6 ps
Setup WNS, sign-off   8.9 ps           24.8 ps
Hold WNS, sign-off    10.4 ps          17.6 ps
Clock-pin slew at TT  70.9 ps          18.1 ps
Clock skew            not read         14.4 ps
Port skew             not read         7.8 ps
IR drop               2.06%            1.14%
DRC (judged rules)    0                0
Router violations     0                0
Cells (placed)        20,482           21,489
Cell area             3008.9 um2       3076.9 um2
Global-route overflow 0                0
===================== ================ ================

The chains hold 1,686 flops each.

4 Open
======

Halving the M5 pitch halved the drop at the probe-buffer macros, which is
still 0.14 points over the partition's share. The next step is a finer M5
pitch over the two macros alone, in their macro grid, with the grid and
the drop judged again. The views in ``build/probe_batcher/views`` were
written from this database and not yet read by the top. The scan chains
were not simulated.
