..
   ==========================================================================
   probe_bank_route_1.rst : bank, scan chains to GDS and first sign-off
   ==========================================================================

=========================================
Bank Run 1: Scan Chains to First Sign-off
=========================================

1 Result
========

The placed bank was taken through the new stages (scan stitching, clock
tree, global route, detailed route, fill and GDS) with ``make
build/probe_bank/final.gds`` at four threads, and judged by ``signoff run
signoff/probe_bank.toml --out build/signoff/probe_bank.full -j 4``. The
layout routed clean and met setup, but sign-off failed on hold at the fast
corner, on clock-pin slew and on IR drop. The verdict was::

   SIGNOFF FAIL probe_bank (not signed off): 10 passed; failed: equiv, rtl,
   structure, crossings, macros, grid, routing, antenna, power, drc, lvs,
   corners, parasitics, electrical; open: gatesim, ir, slack, clocks, record

Every check in the failed list failed only on its stale row in the open-items
list (``nothing fails under the pending row probe_*:equiv: remove the row``
and so on). DRC found no marker beyond the 14 rules that stock blocks break.

The table below gives the figures of each stage. Slack is at SS for setup
and the worst of SS and FF for hold, with the locked uncertainties and
derates. Stages up to detailed route use estimated parasitics.

================ ======== ========= ======== ========= ===== ==========
Stage            WNS (ps) TNS (ps)  Hold(ps) Overflow  DRC   Cell area
================ ======== ========= ======== ========= ===== ==========
Stitch (ideal)   125.7    0         ..       ..        ..    655.3 um2
Clock tree       56.1     0         5.5      ..        ..    822.7 um2
Global route     26.9     0         4.2      0         ..    903.2 um2
Final (own RCX)  41.8     0         -10.8    ..        0     903.2 um2
Sign-off         36.9     0         -6.2     ..        0     903.2 um2
================ ======== ========= ======== ========= ===== ==========

The two chains hold 389 and 390 flops. The whole run took 17 minutes from
the floorplan, of which detailed route took 12.

2 Macro clocks
==============

The tree builder put the ten macros on a tree of their own, 120 ps later
than the flops (356 ps against 236 ps at SS), and hold repair then needed
buffers at 1,313 endpoints, nearly all of them macro inputs with their
50 ps of hold. The macro clock pins are therefore taken off the net before
the tree is built and hung on the register tree afterwards. In this run a
macro within 15 um of a leaf buffer joined that leaf, and a macro further
away got a BUFx4 beside its pin, fed from the net that feeds the nearest
leaf. The far line-store macros were still clocked 100 ps after the flops,
and the tree step inserted 1,330 hold buffers.

3 Failures
==========

Hold. Five input paths from the fill data ports missed at FF::

   fail hold/func/FF: -0.006187 ns (at least 0), fill_data[208] to
   u_fill.beat_data[208]$_DFF_P_/D; 5 of 2806 endpoints miss

The global-route estimate read 4.2 ps at FF where extraction read -10.8 ps,
so the hold margin of the global-route repair was raised from 10 to 20 ps.

Clock slew. The four register-file clock pins (25 fF each) hung on one leaf
buffer, whose flops then saw 123 ps of slew against the limit of 60 ps::

   fail slew/func/TT: 122.72 ps (at most 60),
   u_dispatch.u_queue.read_pointer[7]$_SDFFE_PN0P_/CLK; 8 of 779 pins over

Every macro clock pin now gets its own buffer, and the clusters of the tree
were narrowed to 12 flops within 25 um, after the batcher's tree broke the
same limit with the default clusters.

IR drop. Both supplies dropped most at the queue macros::

   fail drop/VDD: 1.1191 % (at most 1), 7.83 mV at u_dispatch.u_queue.u_regfile_low.u_macro
   fail drop/VSS: 1.7994 % (at most 1), 12.6 mV at u_dispatch.u_queue.u_regfile_high.u_macro

A macro reaches the grid only where the M5 straps cross its M4 rails, and
at a pitch of 5.4 um only one strap of each net crossed the 8.36 um queue
macro. The M5 pitch was halved to 2.7 um.

4 Not met for other reasons
===========================

Gate-level simulation failed from three of the four start states, on the
synthesized netlist as well as on the final one, in the second cycle::

   BENCH FAIL workload: cycle 2 (0.909 ns): extra result row -257744256
   payload c7813f24f3b0717d with no hit expected

The failure does not depend on the layout. The start state is random, and
the testbench reads a result at the top's port before the resets can have
acted (section 4.1 of the specification gives the third edge).

The run record for ``runs/signoff.csv`` is missing until a run with
``--record``. Antenna rules do not exist in the kit's LEF, so that check
judges nothing.

4 Gate-level simulation after the testbench fix
===============================================

The gate-level failures were the testbench judging ``result_valid`` in the
first three cycles, before the power-on reset reaches the port registers.
With the testbench holding its ready outputs low until the fourth cycle,
``signoff run --only gatesim`` passed every run on the synthesized and the
routed netlist from every start (20 items), its only failing item being the
open-items row that no longer applied, since removed.
