..
   ==========================================================================
   probe_engine_route_8.rst : top, SLVT hold trade and threshold trim
   ==========================================================================

================================================
Top Run 8: SLVT Hold Trade and Threshold Trim
================================================

1 Cause and changes
===================

Run 7 (``runs/probe_engine_route_7.rst``) read SIGNOFF OPEN with one miss:
hold -5.3 ps at FF from the ``fetch_ready`` port to the batcher's pin,
the path whose setup, +12.5 ps at SS, is also the top's worst. Its
section 6 closed it by hand on the routed database: the path's RVT hold
buffer made SLVT and one SLVT buffer added, since an SLVT buffer's delay
grows least from FF to SS. This run makes that a step of the flow and
adds a stage after the ECO stage:

- SLVT hold trade, in the ECO stage (commit 8d82b29). A hold miss left at
  FF after the hold repair gets the buffers on its worst path made SLVT,
  and hold repair runs again with SLVT buffers alone, down to
  ``eco_trade_setup_margin`` of setup slack (10 ps at the top).
- Threshold trim, a stage of its own after the ECO stage (``trim.tcl``,
  commit 794a7d5). It times the routed database as sign-off does, one
  mode and one corner in each session, with the ECO stage's extraction
  read before the SDC, and for the worst endpoint under 1 ps of hold at
  FF it times every combination of the R, L and SL flavours of the cells
  nearest the endpoint on its worst path. It keeps the combination whose
  least slack, of hold at FF in both modes and the design's worst setup at
  SS, is largest, and changes only masters, so no wire moves.

Both run on run 7's routed database (``12_route.odb``, in the working
build), at eight threads, by the stage scripts run directly.

2 ECO stage
===========

========================== ==================================================
ECO stage                  before: SS setup -38.0 ps, FF hold -24.5 ps at
                           ``u_batcher/fetch_ready``, 3 clock pins over
                           58 ps (as in run 7); hold repair added 2 buffers
                           and left the miss (RSZ-0064); the trade made
                           ``hold16013`` SLVT and the SLVT hold repair
                           added one BUFx2 SLVT (``hold16015``), to FF
                           hold -7.6 ps on its estimates; 5 cells added,
                           65 resized, 0 router markers after round 1;
                           after: SS setup +16.0 ps, SS hold +31.1 ps, FF
                           hold -7.7 ps, 29,660 cells
========================== ==================================================

The stage's log ends on a Tcl error (``invalid command name "fter"``)
after the database and the figures above were written: its script was
edited on disk while it ran, and openroad reads a script as it goes. The
edit moved one print; the database is the stage's own.

``signoff run --only slack`` on this database, after the final report
stage: setup +6.4 ps at SS and hold -1.1 ps at FF, both on
``fetch_ready`` into the batcher, one endpoint in each mode. The trade
bought 4.2 ps of hold for 6.1 ps of setup, where RVT buffers, at about
2.5 ps of setup for each ps of hold, would have cost about 10.5 ps.

Why the stage's own figures differ from sign-off's by 7 to 10 ps on this
path: the SDC's port budgets take as reference the register nearest the
mean clock arrival when the SDC is read. The ECO stage reads its SDC
before the extraction, so it chooses on the tree's estimated wires, and,
with both corners loaded, the register nearest the mean at both. In a
timing session of FF alone with the SDC read before the extraction, the
reference was ``u_counters.count[0][2]``, clocked at 332.4 ps, where
sign-off, which reads the extraction first, took
``u_counters.count[1][16]`` at 306.1 ps; with the extraction read first,
the same session read sign-off's -1.05 ps exactly.

3 Threshold trim
================

The stage's four sessions (func SS, TT, FF and scan_shift FF) read the
ECO database as sign-off did, and one round trimmed the endpoint::

   trim: before func setup SS 6.4 ps TT 111.1 ps  func hold FF -1.1 ps TT 18.1 ps  scan_shift hold FF -1.1 ps
   trim: round 1, u_batcher/fetch_ready at -1.1 ps, cells hold16015 hold16013 input7418 _19275_
   trim: _19275_ AND2x2_ASAP7_75t_SL to AND2x2_ASAP7_75t_L
   trim: round 1, flavours SL SL SL L: least slack 0.2 ps (setup 2.3, hold 0.2), was -1.1 ps
   trim: after  func setup SS 2.3 ps TT 111.2 ps  func hold FF 0.2 ps TT 18.1 ps  scan_shift hold FF 0.2 ps

Of the 81 combinations of the four cells, three meet both hold and setup,
with least slacks of 0.03 to 0.15 ps; the best leaves 0.15 ps of hold and
2.28 ps of setup, and all four SLVT, as the ECO stage left them, -1.05 ps
and +6.43 ps. The path's window is so about 4 ps of setup at SS: what one
trims at FF costs twice that at SS. The stage took about 4 minutes.

4 Sign-off run
==============

``signoff run --only slack`` on the trimmed database after the final
report stage passed all 36 items, setup +2.278 ps at SS and hold
+0.150 ps at FF, the trim's own figures to the last digit; its pending
row was then stale and was removed.

The whole run (``signoff run signoff/probe_engine.toml -j 4 --record``),
with the partitions' verdicts of their last runs, took 77 minutes,
4,610 s of it in DRC, while a release run used the other cores::

   SIGNOFF PASS probe_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

- slack: setup +2.3 ps at SS and hold +0.15 ps at FF, both on
  ``fetch_ready`` into the batcher; every endpoint meets setup and hold at
  every corner in both modes.
- electrical: no pin over the slew or capacitance limit at any corner.
- clocks: port skew 27.4 ps at SS for ``clk`` (limit 45.5 ps) and 3.7 ps
  for ``reg_clk``, register clock-pin slew 51.5 ps at TT (limit 60 ps) at
  ``result_row_id[5]``.
- DRC: 0 markers in the 258 judged rules, on the 310 of the die's 1,550
  windows that the command draws; 436,200 markers lie in the 17 rules that
  stock blocks break too, which the command does not judge.
- IR drop: VDD 1.80% (12.6 mV, in bank 0), VSS 1.78% (12.5 mV, in bank 3).
- power 434.2 mW at TT on the workload; LVS, routing, equivalence,
  gate-level simulation, crossings, bench, coverage, mutants, lock and
  levels passed. 23,354 timed endpoints, 436,269 um of wire.

5 Own checks
============

On the routed netlists and extractions of the sign-off run (``make -k
flat-timing clock-tree scan-shift CHECKS_SOURCE=routed``, exit 2), and
channels and SLVT by their scripts on the final databases:

=================== ========== ========== ========== ==========
Check               SS         TT         FF         Result
=================== ========== ========== ========== ==========
func setup          -40.2 ps   +97.5 ps   +145.5 ps  fail
func hold           +31.1 ps   +18.1 ps   +4.3 ps    pass
scan_shift hold     pass       pass       +5.1 ps    pass
clock skew, levels  152.7 ps   121.1 ps   103.0 ps   fail (45 ps)
clock slew          135.0 ps   128.1 ps   128.5 ps   fail (60 ps)
=================== ========== ========== ========== ==========

Flat setup at SS is -40.2 ps (TNS -3,248 ps; run 7: -29.3 ps, TNS
-1,562 ps) on ``fetch_ready`` into the batcher's fetch queue: the
10.9 ps that the trade and the trim added to the path at SS. Flat timing
takes the input's reference from the mean of every flop of both levels
(549.2 ps), the top's sign-off from the top's own (532.5 ps), and it
derates the batcher's 373 ps of logic from its pin to the flop by 5%,
which the batcher's model leaves to the top. Flat hold now meets at every
corner (run 7: -2.4 ps at FF).

The clock figures are run 7's: the trim changes no clock cell. On the
bank's own sign-off extraction (a timing session of SS alone), 26 of its
clock pins are over 60 ps: the inputs of the twelve BUFx12 buffers of its
SRAM clock pins (116.1 to 135.2 ps for eight, 70.5 to 70.7 ps for four)
and of the four level-2 tree buffers (66.9 to 68.5 ps), all on the root
net ``clknet_0_clk``, and ten leaf-buffer inputs on one level-3 net (73.8
to 84.6 ps).

The scan shift simulation passes through every chain of every level
(11,129 flops in 12 chains at the top), the plain channels are at most
10.842 um, and SLVT is 0.7% of the top's cells (bank 10.5%, batcher
17.9%).

6 Next
======

- Widen the ``fetch_ready`` window: balance the batcher's feed at SS and
  FF in the top's tree, and write the partition models with the SDC's
  data derate, so that the top sees what flat timing sees.
- Read the extraction before the SDC in the ECO stage too, so that its
  repair targets sign-off's reference registers.
- The bank's macro clock buffers hang on its tree's root net
  (``clknet_0_clk``): 12 BUFx12 inputs spread over the bank, read at up
  to 135.2 ps of slew at SS on the bank's own sign-off extraction, with
  26 clock pins of the bank over 60 ps. The bank's tree needs a driver of
  its own for them.
