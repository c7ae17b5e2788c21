..
   ==========================================================================
   probe_engine_route_2.rst : top, first full signoff run
   ==========================================================================

=======================================
Top Run 2: First Full Signoff Run
=======================================

1 Result
========

The top's routed database of run 2 (12_route, 0 router violations) went
through the ECO stage with repair off (report only), fill and GDS, with the
partitions' third routed runs merged, and then through a full ``signoff
run`` in both modes at SS, TT and FF::

   signoff run signoff/probe_engine.toml -j 8 --record --out build/signoff/probe_engine
   SIGNOFF FAIL probe_engine (not signed off): 11 passed; failed: gatesim, crossings,
   macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, levels, record;
   open: equiv, rtl, structure, ir, slack, clocks, electrical

Every check in the "failed" list failed only because its row in
``signoff/pending`` had nothing left under it: gate-level simulation,
crossings, macros, grid, routing, antenna, power, DRC (310 windows), LVS,
corners, parasitics and the levels check passed. The run took 49 minutes,
drc 2,934 s of it. Figures: setup -78.8 ps (SS), hold -34.2 ps (scan
shift, FF), power 433.7 mW, 438,104 um of wire, 23,342 timed endpoints.

2 Misses and what they called for
=================================

The misses, each with the change that it called for. The changes are in
the flow; the RTL was not changed.

structure, equiv, rtl
   The top's configuration had no ``[[inserted]]`` entry for the scan
   chains stitched after placement, so the comparisons ran with the shift
   enable free, and listed neither the unread AXI address bits [1:0] nor
   the constant OKAY responses. Both are now in
   ``signoff/probe_engine.toml``, with the interface's reasons.

slack
   Setup -78.8 ps at SS: ``u_config.cfg_table_base[3]`` to
   ``u_batcher/cfg_table_base[3]``. The last buffer (BUFx3) drove 236 um of
   M2 to M4 along the spine into the batcher's north edge, 78 fF and 1,003
   ps of slew at the pin; the partition's view sets no slew limit on its
   pins, so repair at global route did not see it. Hold -15.0 ps at FF in
   the functional mode, and -34.2 ps at FF in the shift mode, from
   ``axi_wdata`` into the register flops (63 endpoints): the shift mode
   times the AXI inputs against ``clk``, the functional mode against
   ``reg_clk``, whose flops are clocked later through the register clock
   gate. The ECO stage now repairs with repair on, checks the AXI inputs'
   hold 69 ps early against ``reg_clk`` (the 59 ps between the two modes'
   figures for ``axi_wdata[1]``, and 10 ps of margin), and asks 30 ps more
   hold at every partition data input (section 3).

electrical
   72 pins over the 320 ps slew limit at SS, worst ``place5222/A`` at
   452 ps: long nets that detailed routing laid on M2 to M4. Repaired by
   the ECO stage.

clocks
   Port skew at SS: 39 of 371 registers on port paths more than 45.45 ps
   from the mean arrival of 490.1 ps, worst ``u_fill.beat_data[58]`` at
   431.1 ps, all fetch-data registers under the west tap. Clock-pin slew
   61.8 ps at TT (limit 60) at ``u_fill.fill_data_west[101]``, on a branch
   net of the west tap. The ECO stage now puts a delay buffer ahead of each
   clock net's early port registers, and a buffer of its own ahead of a
   clock pin over 58 ps of slew at SS.

ir
   VSS 49.8% at ``clkbuf_delay_spine_east_0`` (358.074, 166.86): the outer
   VSS rail of each spine edge (y 136.08 and 166.86, 4,457 cell supply pins over 50 mV) had no
   via to the M5 straps, which pdngen cut back to the first M6 strap, so
   the rows were fed along the rail from its far ends. VDD 6.3% and VSS
   7.5% at the reorder-buffer macros in the east column. The core straps
   now stop 1.08 um short of a partition (the rows keep their 2.16 um
   halo), so that M5 reaches the outer rails, and the macros have their own
   M5 straps at 1.08 um for each net, joined to M6.

3 Own checks on the same netlists
=================================

``make flat-timing clock-tree CHECKS_SOURCE=routed`` on the routed
netlists of this run and the partitions' third runs:

=================== ========== ========== ========== ==========
Check               SS         TT         FF         Result
=================== ========== ========== ========== ==========
func setup          -201.1 ps  -16.2 ps   +106.6 ps  fail
func hold           +10.1 ps   -10.8 ps   -32.3 ps   fail
scan_shift hold     +10.1 ps   -10.8 ps   -32.3 ps   fail
clock skew, levels  213.1 ps   163.8 ps   144.2 ps   fail (45 ps)
clock slew          214.0 ps   201.9 ps   199.6 ps   fail (60 ps)
=================== ========== ========== ========== ==========

Flat setup is worse than the top with views (-201.1 against -78.8 ps) on
the same ``cfg_table_base`` path: the 1 ns slew at the batcher's pin slows
the hold buffers behind it by 505 ps, which the view does not model. Flat
hold into bank 0 reads -32.3 ps where the view reads -7.4 ps, hence the
30 ps guard at partition inputs. The clock-tree script reads every clock
pin, buffer inputs included: the worst are the inputs of the buffers that
hang the partitions on the tree (``clkbuf_late_*``) and of leaf buffers
of the west tap, on long wires. The top's own flops span 431 to 634 ps at
SS; the region taps balanced only their means.

4 Next
======

The top is rebuilt from its power grid (stage 5) with the grid fix and the
ECO stage above (run 3).
