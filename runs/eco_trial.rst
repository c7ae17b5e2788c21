..
   ==========================================================================
   eco_trial.rst : bank, ECO stage on the routed database
   ==========================================================================

==========================================
ECO Trial: Hold Repair on the Routed Bank
==========================================

1 Result
========

The ECO stage ``flow/common/eco.tcl`` reads ``12_route.odb``, extracts it,
and repairs only where setup at SS, hold at SS or FF, slew or capacitance is
violated. New and resized cells are legalized with every other cell locked,
their nets are routed again incrementally, and the stage writes
``13_eco.odb`` after a second extraction. The router must end with no
violation and every corner must be met, or the stage fails.

It ran at three threads on copies of the bank's routed database, with
``BUILD`` pointing at a scratch folder, for example::

   LEVEL=probe_bank BUILD=build/eco/probe_bank_hold ECO_EXTRA_HOLD_PS=20 \
     openroad -no_init -no_splash -exit -threads 3 flow/common/eco.tcl

The bank's database meets every corner, so the first run wrote it back
byte for byte in 14 s::

   eco: before SS setup WNS    93.7 ps TNS       0.0 ps  SS hold WNS    18.8 ps TNS       0.0 ps  FF hold WNS     8.8 ps TNS       0.0 ps  slew 0  cap 0
   eco: no violation on 12_route, database written unchanged

To exercise the repair, ``ECO_EXTRA_HOLD_PS`` raised the hold uncertainty
from 8 ps to 28 ps for the run only. Hold then failed at both corners (55
endpoints), and the stage closed it with 296 hold buffers and a clean
route in 12.5 minutes::

   eco: before SS setup WNS    93.7 ps TNS       0.0 ps  SS hold WNS    -1.2 ps TNS      -1.2 ps  FF hold WNS   -11.2 ps TNS    -123.1 ps  slew 0  cap 0
   eco: 296 cells added, 0 resized, 0 moved, 0 removed
   eco: 589 nets changed, 0 of them kept wires past the global route
   eco: 0 violations after detailed route
   eco: after  SS setup WNS    93.5 ps TNS       0.0 ps  SS hold WNS    14.1 ps TNS       0.0 ps  FF hold WNS     2.7 ps TNS       0.0 ps  slew 0  cap 0
   eco: all corners met after repair

2 Causes and fixes
==================

Extraction in the session that routes was found to rewrite the wires. A
DEF written before and after ``extract_parasitics`` held 12,364 and 505
patch rectangles. The stage therefore extracts in a second openroad
process on the written database, and its own session never extracts.

The first repair runs stopped in the incremental global route::

   [ERROR GRT-0116] Global routing finished with congestion.

Rerun with ``-verbose``, the report showed one M2 edge over capacity
(total overflow 1), because every routed wire around the patch counts as
a blockage. Congestion is now allowed there, and the detailed router's
count decides. The global router also destroys the wires of every net it
reroutes, so the stage destroys wires only afterwards, on changed nets
that still have them (none in this run).

The repair's summary line read ``Inserted 14 hold buffers``, while the
database holds 296 new ``BUFx2_ASAP7_75t_R``. The stage therefore counts
cells by comparing names and masters before and after.

Detailed routing took 11.7 of the 12.5 minutes. Its first two passes
cover the whole die (about 5.5 minutes each), however small the patch.
Besides the 589 changed nets, 52 nets whose pins were unchanged were
routed again, among them ``clk``, ``clknet_0_clk`` and a leaf clock net.
Setup moved by 0.2 ps.

3 Figures
=========

The table below compares the bank before and after the stage in the +20 ps
trial, from the flow's own extraction with the widened hold uncertainty in
force.

===================== ============== ==============
Figure                Before         After
===================== ============== ==============
SS setup WNS          93.7 ps        93.5 ps
SS hold WNS           -1.2 ps        14.1 ps
SS hold TNS           -1.2 ps        0.0 ps
FF hold WNS           -11.2 ps       2.7 ps
FF hold TNS           -123.1 ps      0.0 ps
Slew, capacitance     0, 0           0, 0
Cells (placed)        7,167          7,463
Cell area             845.3 um2      866.9 um2
Router violations     0              0
===================== ============== ==============

A second trial raised the hold uncertainty by 60 ps, which failed 1,912
endpoints (FF hold WNS -51.2 ps, TNS -45,368 ps). Hold repair inserted
4,352 buffers and warned ``RSZ-0064 Unable to repair all hold checks
within margin``. The router began at 8,590 violations and still had 2,540
after seven passes, 34 minutes into the run, falling by about 100 a pass,
so the run was stopped. A hold shift of that size belongs to the tree and the
repairs of the earlier stages, not to an ECO.

4 Not checked
=============

Only the hold repair was exercised. The setup, slew and capacitance
repairs and the retry after DRT-1231 did not run, because no database
violates them. The stage ran on the bank only, and sign-off has not judged
an ECO database.
