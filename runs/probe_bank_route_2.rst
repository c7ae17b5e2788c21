..
   ==========================================================================
   probe_bank_route_2.rst : bank, macro clocks, clock layers and grid pitch
   ==========================================================================

===========================================
Bank Run 2: Macro Clocks and Supply Straps
===========================================

1 Result
========

The fixes of run 1 were taken from the floorplan with ``make
build/probe_bank/final.gds`` at four threads (17 minutes, 11 of them in
detailed route) and judged by ``signoff run signoff/probe_bank.toml --out
build/signoff/probe_bank.full -j 4 --record`` (8 minutes). Every check
passed on its own figures. The verdict still read FAIL, only because four
rows of the open-items list no longer match a failure::

   SIGNOFF FAIL probe_bank (not signed off): 24 passed; failed: ir, slack,
   clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   fail pending/*: nothing fails under the pending row probe_bank:slack: remove the row

With the rows ``probe_bank:ir``, ``probe_bank:slack``, ``probe_bank:clocks``
and ``probe_bank:record`` removed, the same run gives no failure. The run
wrote the bank's figures to ``runs/signoff.csv``.

2 Changes
=========

The changes below followed from the failures of run 1.

==================== ===================================== ===================================
Stage                Run 1                                 Run 2
==================== ===================================== ===================================
Power grid           M5 straps at 5.4 um                   M5 straps at 2.7 um
Clock tree           default clusters                      12 flops within 25 um
Macro clock pins     on the nearest leaf, or a BUFx4 fed   a BUFx12 each, fed two levels
                     from the leaf's input net             above the leaf's input net
Clock routing        M2 to M6                              M4 to M6
Hold margin, global  10 ps                                 20 ps
==================== ===================================== ===================================

Fed two levels further up with a BUFx12, the line-store macros are clocked
with the flops or up to 70 ps ahead of them (159 to 218 ps against a mean
of 230 ps at SS, estimated after the tree), which suits their 50 ps of
hold. The tree step then inserted 523 hold buffers instead of 1,330. A
first try of the new macro buffers one level up with a BUFx4 clocked the
macros 100 ps late, and hold repair stopped at its buffer limit
(``RSZ-0060 Max buffer count reached``).

With the clock nets allowed on M2 and M3, global route read the fast
corner's hold at -56.7 ps (TNS -12,968 ps) against +10.4 ps after the tree.
On M4 to M6, which the tree's M5 estimate assumes, it read -2.8 ps.

3 Figures
=========

The table below compares the two runs, with slack at SS for setup and at
FF for hold.

===================== ================ ================
Figure                Run 1            Run 2
===================== ================ ================
Setup WNS, sign-off   36.9 ps          87.2 ps
Hold WNS, sign-off    -6.2 ps          14.7 ps
Clock-pin slew at TT  122.7 ps         39.6 ps
Clock skew            not read         62.3 ps
Port skew             not read         39.9 ps
IR drop               1.80%            0.74%
Router violations     0                0
DRC (judged rules)    0                0
Cells (placed)        7,929            7,167
Cell area             903.2 um2        845.3 um2
Global-route overflow 0                0
Power (workload)      80.5 mW          80.0 mW
===================== ================ ================

Gate-level simulation passes from every start state with the corrected
testbench. The chains hold 389 and 390 flops, and their shift paths pass
hold in the scan-shift mode (+14.7 ps at FF).

4 Not checked
=============

The DRC deck ran on 50 of the die's 247 windows, as sign-off draws them.
Antenna rules do not exist in the kit's LEF. The views in
``build/probe_bank/views`` were written after a rebuild from the tree
stage at two threads, which gave the same stage figures (SS setup 93.7 ps,
FF hold 8.8 ps on the flow's own extraction, 7,167 cells, no router
violation). Sign-off judged the database before that rebuild. The top has
not read the views yet, and the scan chains were not simulated.
