..
   ==========================================================================
   probe_engine_route_13.rst : top of the repaired RTL, scan stitch to GDS
   ==========================================================================

=====================================================
Top Run 13: Reset Synchronizer Stages Side by Side
=====================================================


1 Result
========

The top of the repaired RTL (commit 95d8cb6) was laid out again from run
11's placement, as run 12 was, to GDS, on the partitions of run 6
(``runs/partitions_route_6.rst``), with the flow of commit 56504fc, at
twelve threads, one stage after another as make runs them (scan stitch to
GDS in 2 hours 20 minutes). Its whole sign-off run (``signoff run
signoff/probe_engine.toml -j 10 --record``) reads::

   SIGNOFF OPEN probe_engine (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every timing, clock, electrical, power, DRC, LVS and IR item passed, among
them::

   pass setup/func/SS: 0.001648 ns (at least 0), u_clock_reset.u_core_sync.sync_out$_DFF_P_/QN to intake_open$_DFF_P_/D
   pass hold/func/FF: 0.002929 ns (at least 0), u_registers.control_table_base[23]$_SDFFE_PN0P_/QN to u_config.table_base_crossing[23]$_DFF_P_/D
   pass port_skew/func/SS/clk: 0.043024 ns (at most 0.04545), u_return.slice_write_payload[149]$_DFF_P_/CLK at 0.545, mean 0.5881; 0 of 505 port registers over
   pass port_skew/func/TT/clk: 0.031556 ns (at most 0.04545), u_return.slice_write_payload[149]$_DFF_P_/CLK at 0.4283, mean 0.4599; 0 of 505 port registers over
   pass slew/func/TT: 52.141 ps (at most 60), u_config.cfg_table_bits[4]$_DFF_P_/CLK; 0 of 4820 pins over
   pass drop/VDD: 1.8113 % (at most 2), 12.7 mV at u_bank0 (160.368, 230.397)
   pass drop/VSS: 1.7871 % (at most 2), 12.5 mV at u_bank3 (358.656, 72.927)
   pass total: 443.1 mW on the run test=workload, mode func, corner TT
   pass deck: ran 258 rules; markers in /var/cache/penacova-build/signoff/probe_engine/drc/violations.txt

The levels check is open because the batcher's verdict is OPEN on its
tool row (``probe_batcher:rtl:random``); that is the only row of
``signoff/pending`` that the run used.

The first sign-off run of this database, made with run 12's pending rows,
read SIGNOFF FAIL with 27 passed: every item above passed, and the clocks
group failed only because the pending row for the reset synchronizer's
port skew matched nothing ("nothing fails under the pending row
probe_engine:clocks:port_skew/\*: remove the row"). The row was removed,
and the run above was made with the rest.

2 Scan stitch
=============

In run 12 the first stage of the ``rst_n`` synchronizer stood beside its
pin at (1.2, 53.7) um, 128.7 um south of its second stage, where no other
flop of ``clk`` stands; the tree hung it on a leaf 121 um away, the
global-route stage's slew fix gave it a clock buffer of its own, and
sign-off read it 79.3 ps after the mean at SS. Commit 56504fc moves a
synchronizer's first stage beside its second in the stitch stage, where
the two stand more than 10 um apart, ahead of the chain order::

   stitch: u_clock_reset.u_core_sync.first_stage$_DFF_P_ moved 128.7 um, beside u_clock_reset.u_core_sync.sync_out$_DFF_P_

No other first stage moved: the register synchronizer's stages and the
second ``reg_rst_n`` synchronizer's stages already stood side by side. The
same commit has the top's clock checks after the tree count the reset
pins' registers as port registers (``port_register_resets``), as sign-off
does.

3 Clock tree
============

The tree stage made the same seven taps as run 12. The west-edge tap's
flops came 11.8 ps earlier (646.2 ps against 658.0 ps at SS on placement
parasitics) and the batcher's clock pin is now fed from the west-north
tap's delay chain::

   cts: top flops clocked at 655.3 ps on average at SS
   cts: u_batcher/clk fed from clknet_delay_west_north_7 through 1 repeaters and 0 delay buffers, 6.6 ps from its target of 469.7 ps
   stage 10_cts       SS setup WNS     -4.8 ps  TNS       -4.8 ps  hold WNS     22.7 ps  TNS        0.0 ps
   stage 10_cts       FF setup WNS    201.8 ps  TNS        0.0 ps  hold WNS      2.4 ps  TNS        0.0 ps

Its own hold repair started at -82.9 ps on the fill path's beat registers
(in run 12 at -128.9 ps on the synchronizer's scan input) and met hold at
FF this time: its log counts 3,434 hold buffers inserted (run 12: 1,183,
with -12.4 ps left), and the stage ended with 27,669 cells (run 12:
27,519).
It still stalled: from pass 2,350 to its end it stood at -17.9 ps on
``u_dispatch.input_key[35]/SI`` and added about one buffer a pass. It is
still not capped by the level. The FF session for ``reg_clk`` (hold.tcl)
then repaired -64.5 ps to +18.5 ps.

4 Global route
==============

The clock check found no port register early or late and 27 register
clock pins over 58 ps of slew, all in the rows north of the north banks,
as in run 12; the reset synchronizer's stage was not among them. The hold
repair stopped at its cap in both rounds: 1,176 buffers and 11 pads in the
first, 1,212 buffers and no pad in the second. Before repair and after::

   stage routed       SS setup WNS   -319.8 ps  TNS    -2050.6 ps  hold WNS   -183.6 ps  TNS   -19553.7 ps
   stage routed       FF setup WNS   -126.0 ps  TNS     -126.0 ps  hold WNS   -215.6 ps  TNS   -15406.2 ps
   stage 11_grt       SS setup WNS    -49.8 ps  TNS      -68.1 ps  hold WNS     39.7 ps  TNS        0.0 ps
   stage 11_grt       FF setup WNS    188.2 ps  TNS        0.0 ps  hold WNS     18.4 ps  TNS        0.0 ps

The worst setup endpoint was again the batcher's ``probe_valid`` pin
(-49.8 ps; run 12: -30.6 ps). Global routing had no overflow on any layer.

5 Detailed route, ECO, trim and pads
====================================

Detailed routing ended with no violation after 44 minutes. The ECO stage
repaired setup (4 cells added, 33 resized) and one register clock pin's
slew, rerouted 79 nets with no violation, and met every corner of its own
session::

   eco: before SS setup WNS   -26.8 ps TNS     -49.7 ps  SS hold WNS    17.4 ps TNS       0.0 ps  FF hold WNS     4.0 ps TNS       0.0 ps  slew 0  cap 0
   eco: after  SS setup WNS     2.0 ps TNS       0.0 ps  SS hold WNS    17.7 ps TNS       0.0 ps  FF hold WNS     7.2 ps TNS       0.0 ps  slew 0  cap 0

Its setup repair stopped at +4.5 ps on ``intake_open/D`` after 24
resizes; the 40 ps margin that the level asks was not reached. The trim
stage read the ``reg_clk`` crossing into the TABLE_BITS copy at -12.8 ps
of hold at FF and trimmed it to -7.6 ps, and the pad stage padded three
flop inputs and routed the nine nets that changed with no violation::

   pad: u_config.table_bits_crossing[0]$_DFF_P_/D padded with 2 buffers, hold 3.3 ps, setup 771.4 ps
   pad: u_config.table_bits_crossing[3]$_DFF_P_/D padded with 3 buffers, hold 5.1 ps, setup 771.1 ps
   pad: u_config.table_base_crossing[22]$_DFF_P_/D padded with 1 buffers, hold 13.0 ps, setup 776.8 ps

The final database holds 31,072 cells (run 12: 30,918). The finish
stage's report, one session of both corners, read -3.1 ps of setup at SS
on the batcher's ``probe_valid`` pin, where sign-off, one corner a
session, reads setup met on every path.

6 Own checks
============

On the routed netlists and extractions of the first sign-off run of this
database (the same database as the record run; ``CHECKS_SOURCE=routed``),
for all three levels:

================================ =========================================================
Check                            Result
================================ =========================================================
flat timing                      FAIL: func SS setup -8.4 ps (TNS -8.4 ps), one endpoint,
                                 ``probe_valid`` through the top's port buffer, a hold
                                 buffer and the intake AND into the batcher's
                                 ``u_control.idle`` register, clocked at 570.0 ps against
                                 the 639.3 ps of the register that the port budget counts
                                 from; func FF hold +2.9 ps; func TT and every scan_shift
                                 corner met (run 12: -2.9 ps, on a shift path)
partition budgets                FAIL at SS: 3 port groups over, all at the batcher:
                                 inner inputs 593.6 ps against 500 ps
                                 (``cfg_table_base[10]``), west inputs 453.9 ps against
                                 410 ps (``probe_key[44]``), inner outputs 516.7 ps
                                 against 500 ps (``idle``); every bank group met; PASS
                                 at FF (run 12: the same three groups, 585.7, 420.7 and
                                 503.3 ps)
clock tree across levels         FAIL: skew 200.3 ps at SS over 13,447 sinks (limit 45 ps;
                                 run 12: 199.3 ps); the top's flops from 572.7 to
                                 773.0 ps, mean 626.0 ps, the partitions' means 11.5 to
                                 23.8 ps after it; 95 clock pins over 60 ps at SS, worst
                                 215.9 ps at ``clkbuf_tap_north/A``; 35 at the top, and
                                 15 in each bank at its macro clock buffers (up to
                                 201.2 ps)
channels                         PASS: 8 plain channels, widest 10.842 um (limit 12.0 um)
scan shift, every chain          PASS at every level: 13,397 flops in 12 chains at the
                                 top, 0 of 512 pattern bits wrong in each chain
SLVT share, bank/batcher/top     PASS: 9.9% / 19.9% / 0.6% (limit 28%)
four-state reset simulation      PASS (``make xcheck``)
lookup latency, RTL              8, 8, 8, 8 (``make sim-latency``)
================================ =========================================================

Each own check's run on a bad input (``make checks-fails``,
``make xcheck-fails``) failed as it should: flat timing on a 600 ps clock,
budgets on a 50 ps bank budget, channels on a 13.8 um channel, the clock
tree on a netlist without a tree, scan shift on tied scan inputs, and the
four-state simulation on its broken input.

7 Open
======

- The batcher's tool row, so the top's levels check stays open.
- Setup at SS is met by 1.6 ps, and the port skew by 2.4 ps (43.0 ps at
  ``u_return.slice_write_payload[149]``, early): little margin for a
  rebuild that does not repeat this run exactly.
- The tree stage's own hold repair is not capped by the level and stalled
  again (section 3).
- Flat timing's one path at -8.4 ps, the three batcher budget groups and
  the skew across the levels (section 6).
- No release run covers the repaired RTL or the flow of this run; the
  partitions' stages were not run again for the flow change of commit
  56504fc, which moves no partition flop (no partition holds a
  synchronizer) and sets ``port_register_resets`` only at the top.
