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
