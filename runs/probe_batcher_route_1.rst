..
   ==========================================================================
   probe_batcher_route_1.rst : batcher, scan chains to GDS and sign-off
   ==========================================================================

============================================
Batcher Run 1: Scan Chains to First Sign-off
============================================

1 Result
========

The placed batcher was taken through scan stitching, clock tree, global
route, detailed route, fill and GDS with ``make build/probe_batcher/final.gds``
at four threads, and judged by ``signoff run signoff/probe_batcher.toml
--out build/signoff/probe_batcher.full -j 4``. Timing closed at every
corner after extraction, and the layout routed clean. Sign-off failed on
clock-pin slew and IR drop::

   SIGNOFF FAIL probe_batcher (not signed off): 10 passed; failed: equiv, rtl,
   structure, crossings, macros, grid, routing, antenna, power, drc, lvs,
   corners, parasitics, slack, electrical; open: gatesim, ir, clocks, record

As in the bank, every check in the failed list failed only on its stale row
in the open-items list.

The table below gives the figures of each stage, at SS for setup and the
worst of SS and FF for hold.

================ ======== ========= ======== ========= ===== ===========
Stage            WNS (ps) TNS (ps)  Hold(ps) Overflow  DRC   Cell area
================ ======== ========= ======== ========= ===== ===========
Stitch (ideal)   15.2     0         ..       ..        ..    2836.1 um2
Clock tree       24.5     0         12.9     ..        ..    3007.4 um2
Global route     7.4      0         10.4     0         ..    3008.9 um2
Final (own RCX)  11.1     0         9.5      ..        0     3008.9 um2
Sign-off         8.9      0         10.4     ..        0     3008.9 um2
================ ======== ========= ======== ========= ===== ===========

The two chains hold 1,686 flops each. The tree step inserted 1,411 hold
buffers. Detailed route took 19 minutes at four threads.

2 Failures
==========

Clock slew. With the tree builder's default clusters, 19 clock pins saw
more than the 60 ps allowed at TT::

   fail slew/func/TT: 70.864 ps (at most 60),
   u_directory.slot_tag[625]$_DFFE_PP_/CLK; 19 of 3372 pins over

The clusters are now at most 12 flops within 25 um.

IR drop. Both supplies dropped most at the probe-buffer macros::

   fail drop/VDD: 2.0641 % (at most 1), 14.4 mV at u_probe_buffer.u_regfile_low.u_macro (15.304, 74.4)
   fail drop/VSS: 1.8713 % (at most 1), 13.1 mV at u_probe_buffer.u_regfile_low.u_macro (15.304, 74.4)

The cause is the bank's: one M5 strap of each net crossed the 8.36 um
macro. The M5 pitch was halved to 2.7 um.

3 Not met for other reasons
===========================

Gate-level simulation failed in the second cycle from three of the four
start states, on the synthesized netlist too, with the same testbench line
as in the bank. The record row for ``runs/signoff.csv`` was not written.

4 Gate-level simulation after the testbench fix
===============================================

The gate-level failures were the testbench judging ``result_valid`` in the
first three cycles, before the power-on reset reaches the port registers.
With the testbench holding its ready outputs low until the fourth cycle,
``signoff run --only gatesim`` passed every run on the synthesized and the
routed netlist from every start (20 items), its only failing item being the
open-items row that no longer applied, since removed.
