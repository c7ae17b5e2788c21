..
   ==========================================================================
   probe_engine_route_7.rst : top, partition views with wires, repair limits
   ==========================================================================

===========================================================
Top Run 7: Partition Views with Wires, Design Repair Limits
===========================================================

1 Causes and changes
====================

Run 6 (``runs/probe_engine_route_6.rst``) read SIGNOFF OPEN with 22 pins
over the 320 ps slew limit at SS, flat setup -80.7 ps on ``fetch_ready``
into the batcher and 200.4 ps of clock skew across the levels. Reading
its extracted netlist and the flat report showed three causes:

- The partitions' Liberty models carried no wire parasitics.
  ``timing_model.tcl`` extracted the routed partition with OpenRCX but
  never read the result back, so the timer saw pins alone. The batcher's
  slow model gave 113.9 ps of clock insertion and a setup constraint of
  214.0 ps at ``fetch_ready``; with the parasitics read back they are
  160.0 ps and 248.4 ps, the same to the last digit as a model written
  from the batcher's sign-off extraction. The top had been timed, and its
  tree balanced, against the optimistic models: the top's sign-off read
  +19.5 ps on the ``fetch_ready`` path that flat timing read at -80.7 ps.
- The top's tree placed each partition's clock pin by the model's
  ``max_clock_tree_path``, which is not where the flops are clocked. At SS
  the batcher's flops lie 83.5 to 160.0 ps behind its pin, 152.2 ps on
  average, and a bank's 113.0 to 205.4 ps (181.4 ps). In run 6 the
  partitions' flops came 57 to 80 ps after the top's mean.
- Long nets passed the flow's estimates and failed once extracted. A
  scan input ran 177 um from its port buffer to a bank, 45.1 fF and
  6.6 kOhm extracted, 405.8 ps of slew at SS; a register's fill data ran
  150 um; a BUFx24 drove 122 loads and read 347.9 ps at FF.

Changes:

- ``timing_model.tcl`` writes the extraction to a SPEF and reads it back,
  gives the cut layers the kit's resistance from its ``setRC.tcl``, which
  the technology LEF leaves out, and writes beside each model the mean,
  first and last clock arrival of the partition's flops. The ECO stage's
  and the final report's extractions get the same cut resistances.
- The top's tree aims each partition's mean flop arrival at the top's
  mean (the new file), not the model's ``max_clock_tree_path``.
- The top's design repair, at placement, after the tree, at global route
  and in the ECO stage, puts repeaters on nets over 120 um, keeps 20% of
  the slew limit in hand and holds every net to 32 loads. These limits
  are the flow's own; the SDC sets none of them.

The partitions' databases are unchanged; their six models were written
again by the new script. The run started from run 5's scan database
(``6_scan.odb``), at eight threads, by ``make`` with the earlier targets
marked as made (``-o``).

2 Stages
========

========================== ==================================================
Stage                      Figures (flow's own)
========================== ==================================================
Placement                  setup +11.3 ps SS (ideal clocks), 22,538 cells
                           (run 6: +0.6 ps, 21,639); no slew, capacitance
                           or fanout miss in the placement report
After the tree             SS setup +12.0 ps, hold +29.7 ps; FF hold -7.2
                           ps at one endpoint (``reg_clk`` paths excluded);
                           top flops at 568.3 ps on average at SS, batcher
                           clock pin aimed at 416.1 ps (run 6: 452.8 ps),
                           banks at 386.9 ps (run 6: 451.5 ps), each within
                           9.4 ps of its target
FF session                 ``reg_clk`` paths hold -66.5 ps to +19.6 ps
Before global route        4 early port registers, 2 clock pins over
                           58 ps, no partition input over 320 ps: 4 buffers
After global route         SS setup +7.2 ps, hold SS +33.9 ps, FF -22.7 ps
                           at one endpoint, 0 overflow, 29,655 cells,
                           2,637 hold buffers (partition hold guard)
Detailed route             0 violations
========================== ==================================================

The first ECO pass (flow of commit d679a4f) read SS setup -38.0 ps at
three endpoints, FF hold -24.5 ps at ``u_batcher/fetch_ready``, no slew
or capacitance miss, and three clock pins over 58 ps. It gave those pins
buffers of their own, swapped nine cells to a faster threshold, and added
two hold buffers; it read +6.8 ps of setup on its estimates, but -25.5 ps
once rerouted (0 router markers) and extracted, and FF hold -12.5 ps.

A sign-off run of that database, ``--only slack,electrical,clocks``:

- electrical passed: no pin over the slew or capacitance limit at any
  corner (run 6: 22 at SS), and its pending row now fails as stale;
- slack: setup -25.5 ps at SS from ``read_pointer[6]`` to
  ``head_bank[1]`` in the reorder buffer's order queue (2 endpoints), hold
  -6.3 ps at FF from ``fetch_ready`` to the batcher (2 endpoints);
- clocks: port skew 53.2 ps at ``result_row_id[5]``, one of the three
  registers that got a clock buffer, against 45.5 ps.

Flat timing on that database (``scripts/flat_timing.tcl``, func mode):
setup -30.5 ps at SS on ``fetch_ready`` into the batcher's fetch queue
(TNS -1,766 ps; run 6: -80.7 ps, TNS -14,367 ps), +82.9 ps at TT; hold
+29.2 ps SS, +9.2 ps TT and -2.8 ps FF at ``result_row_id[5]``.

Changes to the ECO stage for the second try, from the routed database
again: setup repair 20 ps above the SDC at the top, a second pass of the
stage on its own result, and no clock buffer for a port register.

The second try set the ECO's setup margin to 20 ps and ran a second pass
of the stage on its own result. The first pass read -15.1 ps once
rerouted; the second pass crashed (signal 11 in
``GlobalRouter::addDirtyNet``, called from ``swapMaster``) at its first
resize. Test sessions on ``12_route.odb`` crashed in the same place once
the resizer met more than a few endpoints, with and without the stored
guides; one with a fresh global route first stopped on RSZ-0074 instead.
The second pass was withdrawn (commit 6891ab6).

The third try, with a setup margin of 40 ps and one pass (commit 6891ab6),
is the run's ECO stage:

========================== ==================================================
ECO stage                  before: SS setup -38.0 ps (3 endpoints), FF hold
                           -24.5 ps at ``u_batcher/fetch_ready``, no slew
                           or capacitance miss, 3 clock pins over 58 ps;
                           2 clock buffers (the port register
                           ``result_row_id[5]`` kept its leaf), 65 cells
                           resized, 0 router markers after round 1; after:
                           SS setup +21.9 ps, SS hold +31.1 ps, FF hold
                           -13.1 ps at ``u_batcher/fetch_ready``, 29,659
                           cells
========================== ==================================================

A sign-off run ``--only slack,electrical,clocks`` of this database read
setup +12.5 ps at SS, hold -5.3 ps at FF at one endpoint in each mode
(``fetch_ready`` to the batcher's pin), electrical passed and clocks
passed.

Why that hold miss stays: the path is also the top's worst setup path at
SS. The batcher's clock pin arrives 168 ps before the top's mean at SS,
but only 21 ps before it at FF, since its feed runs along the trunk's long
wires, whose delay does not fall with the corner as the cells' delay
does. Delay added on the path costs about 2.5 ps of setup at SS for each
ps of hold at FF, with cells of any threshold. In a trial timing session
on the sign-off database, the three BUFx12 buffers of the batcher's feed
swapped to SLVT gave hold +1.0 ps at FF and setup -3.2 ps at SS; the
trial was not applied. The cure is a tree whose partition feeds are
balanced at both corners.

3 Signoff run
=============

The whole run (``signoff run signoff/probe_engine.toml -j 6 --record``),
with the partitions' verdicts of their last runs, took 72 minutes, 3,163 s
of it in DRC::

   SIGNOFF OPEN probe_engine (not signed off): 28 passed; open: slack;
   not applicable: frozen, antenna, rebuilt, faults, record

- slack, open under its pending row: setup +12.5 ps at SS (``fetch_ready``
  to the batcher's pin), hold -5.3 ps at FF on the same path, one endpoint
  in each mode; every other endpoint meets setup and hold at every corner.
- electrical passed: no pin over the slew or capacitance limit at any
  corner (run 6: 22 pins at SS, 35 at TT, 51 at FF), every port buffered.
- clocks passed: port skew 27.5 ps at SS (limit 45.5 ps), register
  clock-pin slew 51.5 ps at TT (limit 60 ps) at ``result_row_id[5]``, the
  port register that kept its leaf.
- DRC 0 markers (258 rules), LVS, routing, IR drop (VDD 1.80%, 12.6 mV;
  VSS 1.78%, 12.5 mV), power (434.2 mW at TT on the workload),
  equivalence, gate-level simulation, crossings, bench, coverage, mutants,
  lock and levels passed. 29,659 placed cells, 73.0% utilization.

4 Own checks
============

On the routed netlists and extraction of this run's final database (the
sign-off run ``--only slack,electrical,clocks`` of the same database;
``make -k flat-timing clock-tree scan-shift CHECKS_SOURCE=routed``), and
channels and SLVT by their scripts on the final database:

=================== ========== ========== ========== ==========
Check               SS         TT         FF         Result
=================== ========== ========== ========== ==========
func setup          -29.3 ps   +103.2 ps  +152.0 ps  fail
func hold           +31.1 ps   +18.1 ps   -2.4 ps    fail
scan_shift hold     +31.1 ps   +18.1 ps   -1.3 ps    fail
clock skew, levels  152.7 ps   121.1 ps   103.0 ps   fail (45 ps)
clock slew          135.0 ps   128.1 ps   128.5 ps   fail (60 ps)
=================== ========== ========== ========== ==========

Run 6 read func setup -80.7 ps (TNS -14,367 ps) and skew 200.4 ps; this
run reads TNS -1,562 ps. The worst flat path at SS::

   Startpoint: fetch_ready (input port clocked by clk)
   Endpoint: u_batcher/u_fetch_queue.fetch_request[18]$_DFFE_PP_
                  548.9  548.9   clock network delay (propagated)
                  380.0  928.9 v input external delay
      0.6   12.7    1.0  929.8 v fetch_ready (in)
      0.6   10.6   28.9  958.7 v hold16013/Y (BUFx2_ASAP7_75t_R)
      1.5   11.5   19.7  978.5 v input7418/Y (BUFx2_ASAP7_75t_SL)
      1.3   12.2   20.2  998.7 v _19275_/Y (AND2x2_ASAP7_75t_SL)
      3.3   20.7   29.1 1027.8 v u_batcher/input1164/Y (BUFx2_ASAP7_75t_L)
      ...
                  503.4 1412.4   clock network delay (propagated)
                        1391.4   data arrival time
                        1362.1   data required time
                         -29.3   slack (VIOLATED)

Flat timing takes the input's reference from the mean of every flop of
both levels (548.9 ps), the top's sign-off from the top's own (529.1 ps),
and it derates the batcher's cells by 5%, which its model leaves to the
top. The hold misses at FF are on ``fetch_ready`` too.

Clock across levels at SS: the top's flops lie 437.4 to 590.2 ps (mean
530.4 ps), the banks' means 546.8 to 553.3 ps and the batcher's 575.1 ps;
run 6 had the partitions 57 to 80 ps after the top's mean. The skew is
now the top's own spread. The worst tree-pin slew is inside a bank, at the
input of a macro clock buffer (``u_bank1/clkbuf_macro_3243_clk/A``).

The scan shift simulation passes through every chain of every level
(11,129 flops in 12 chains at the top), the plain channels are at most
10.842 um, and SLVT is 0.7% of the top's 29,659 cells (bank 10.5%,
batcher 17.9%).

``make handoff`` then wrote the hand-off folder of every level in the
working build: the top's views from this run, and the partitions' models
as written again with their wire parasitics.

5 Next
======

- Balance each partition's feed at both SS and FF in the top's tree, so
  that ``fetch_ready``'s window opens at both corners.
- Meanwhile, threshold flavours differ in how their delay grows from FF
  to SS: in a trial timing session on the sign-off database, the RVT hold
  buffer on ``fetch_ready`` (``hold16013``) swapped to SLVT read hold
  -8.3 ps at FF and setup +23.7 ps at SS, against -5.3 ps and +12.5 ps: 3.7
  ps of setup for each ps of hold, where an SLVT buffer costs about 2.0.
  One more SLVT buffer on the path (about 9.5 ps at FF, 19.5 ps at SS from
  the same report's cells) would then leave about +1 ps of hold and +4 ps
  of setup before its wire. Section 6 tried it on the routed database.
- Write the partition models with the SDC's data derate, or budget it,
  so that the top sees what flat timing sees.
- A release run of this flow from a clean clone.

6 Trial: the fetch_ready hold path by hand
==========================================

In a scratch clone, the ECO stage's script was run on run 7's
``13_eco.odb`` (copied in as ``12_route.odb``) with its repair section
replaced by two edits, and the rest of the stage (placement of the new
cell with every other cell locked, reroute of the changed nets, extraction)
as committed::

   set hold_buffer [$block findInst hold16013]
   $hold_buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
   set gate [$block findInst _19275_]
   set load [$gate findITerm B]
   add_buffer BUFx2_ASAP7_75t_SL [list $load] [centroid [list $load]] eco_trial_hold

The stage changed 4 nets, left 0 router markers, and read FF hold -7.2 ps
with its guards (from -13.1 ps) and SS setup +15.5 ps. The final report
stage followed, and then ``signoff run signoff/probe_engine.toml --only
slack``: every item of slack passes, in both modes at every corner, setup
+8.2 ps at SS (``fetch_ready`` to the batcher's pin) and hold +0.1 ps at FF
on the same path; only the pending row, now stale, failed. No other check
was run on this database, and it is not the working build's: the run's
verdict stays that of section 3. The edit names cells of this run only;
a repair of the flow's own for such paths (a hold buffer of the flavour
whose delay grows least from FF to SS) is the next step, with a whole
sign-off run of it.
