..
   ==========================================================================
   probe_engine_route_6.rst : top, cfg_flush free, ECO margins
   ==========================================================================

=================================================
Top Run 6: cfg_flush Placed Freely, ECO Margins
=================================================

1 Causes and changes
====================

Run 5 (``runs/probe_engine_route_5.rst``) left setup -22.2 ps and hold
-0.7 ps at one endpoint each and 15 slew pins, and its global route read
-145.8 ps, much of it on ``u_config.cfg_flush`` into the register block's
read data. Changes, flow of commit 3f34249:

- Placement holds beside the batcher only the cells whose output feeds the
  pin alone. ``cfg_flush`` also feeds the flush status that the register
  block reads back, and it is now left to the placer (40 cells held, from
  80).
- The ECO stage's design repair keeps 20% of slew in hand and runs
  whenever a partition input got a buffer, since the nets that it changes
  are timed on Steiner estimates.
- The ECO stage repairs hold after any other repair, with its 5 ps
  margin. In run 5 it read +2.8 ps before repair and so left hold alone,
  and sign-off read -0.7 ps.

The run started from run 5's scan database (``6_scan.odb``: same netlist,
floorplan, grid and scan), at eight threads, each stage run in turn by its
script in a separate work tree, and its databases then took the place of
run 5's in the build.

2 Result
========

========================== ==================================================
Stage                      Figures (flow's own)
========================== ==================================================
Placement                  setup +0.6 ps SS (ideal clocks), 40 cells held
                           beside the batcher, 21,639 cells
After the tree             SS setup +7.7 ps, hold +28.8 ps; FF hold +12.4
                           ps (``reg_clk`` paths excluded); feeds within
                           14.6 ps of their targets
FF session                 ``reg_clk`` paths hold -66.7 ps to +19.4 ps,
                           26,361 cells
Before global route        113 early port registers, 17 partition inputs
                           over 320 ps and 4 clock pins over 58 ps, on
                           placement parasitics: 39 buffers
After global route         SS setup -6.7 ps (TNS -38.1 ps), hold SS +37.1
                           ps, FF +16.9 ps, 0 overflow, 29,520 cells
Detailed route             0 violations
ECO stage                  before: SS setup -17.9 ps, FF hold +3.9 ps with
                           the guards, 78 slew pins, 16 early port
                           registers, 11 partition inputs over 320 ps, 1
                           clock pin; 166 cells added; 0 router markers
                           after round 1; after: SS setup +7.8 ps, SS hold
                           +18.2 ps, FF hold +2.2 ps with the guards, 52
                           slew pins, no clock or input miss; 29,686 cells
========================== ==================================================

3 Signoff run
=============

The whole run (``signoff run signoff/probe_engine.toml -j 6 --record``),
with the partitions' verdicts of run 5's re-runs, took 69 minutes, 3,610 s
of it in DRC::

   SIGNOFF OPEN probe_engine (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Slack passes in both modes at every corner: setup +2.2 ps at SS
(``bucket_data[181]`` to ``u_fill.beat_data[181]``), hold +2.2 ps at FF.
Clocks pass (port skew 34.4 ps at SS against 45.5 ps, register clock-pin
slew 43.0 ps at TT against 60 ps), and so do DRC (0 markers), LVS,
routing, IR drop (VDD 1.80%, 12.6 mV; VSS 1.78%, 12.5 mV), power (434.0 mW
at TT on the workload), equivalence, gate-level simulation, crossings,
bench, coverage, mutants and levels.

Open: electrical, 22 pins over the 320 ps slew limit at SS (35 at TT, 51
at FF), worst ``eco_input_buf_4/A`` at 405.8 ps: the ECO stage's buffers
beside partition pins, at the ends of long nets that its design repair
timed on Steiner estimates. A trial on run 5's routed database that put
repeaters every 60 um on such nets brought the count to 1 pin, but the
stage then read setup -103.5 ps, and it was withdrawn (commit e7fca31).

4 Own checks
============

On the routed netlists of this run (``make -k flat-timing clock-tree
scan-shift CHECKS_SOURCE=routed``, channels and SLVT by their scripts on
the final database):

=================== ========== ========== ========== ==========
Check               SS         TT         FF         Result
=================== ========== ========== ========== ==========
func setup          -80.7 ps   +63.1 ps   +118.2 ps  fail
func hold           +18.2 ps   +8.9 ps    +0.4 ps    pass
clock skew, levels  200.4 ps   154.9 ps   131.8 ps   fail (45 ps)
clock slew          142.3 ps   139.4 ps   142.4 ps   fail (60 ps)
=================== ========== ========== ========== ==========

Flat setup misses on ``fetch_ready`` into the batcher's fetch queue, which
the batcher's view passes; flat hold is met in both modes. The worst clock
slew is at the input of a leaf buffer of the west tap. The scan shift
simulation passes through every chain of every level, the plain channels
are at most 10.842 um, and SLVT is 1.1% of the top's 29,686 cells.
``make handoff`` then wrote every level's views, the top's from this run.
