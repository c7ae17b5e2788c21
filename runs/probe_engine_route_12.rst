..
   ==========================================================================
   probe_engine_route_12.rst : top of the repaired RTL, clock tree to GDS
   ==========================================================================

======================================================
Top Run 12: North-Row Clock Tap and Capped Hold Repair
======================================================


1 Result
========

The top of the repaired RTL (commit 95d8cb6) was laid out to GDS on the
partitions of run 6 (``runs/partitions_route_6.rst``), from run 11's
placement, by make at twelve threads, with the flow of commits 3b62248 to
61d7a81. Its whole sign-off run (``make build/signoff/probe_engine/report.json``,
fourteen jobs, 36 minutes) reads::

   SIGNOFF FAIL probe_engine (not signed off): 27 passed; failed: clocks; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every timing, electrical, power, DRC, LVS and IR item passed, among them::

   pass setup/func/SS: 0.024253 ns (at least 0), probe_valid to u_batcher/probe_valid
   pass hold/func/FF: 0.004099 ns (at least 0), u_registers.control_table_base[22]$_SDFFE_PN0P_/QN to u_config.table_base_crossing[22]$_DFF_P_/D
   pass slew/func/TT: 52.028 ps (at most 60), u_config.cfg_table_bits[4]$_DFF_P_/CLK; 0 of 4820 pins over
   pass drop/VDD: 1.8113 % (at most 2), 12.7 mV at u_bank0 (160.368, 230.397)
   pass drop/VSS: 1.7871 % (at most 2), 12.5 mV at u_bank3 (358.656, 72.927)
   pass total: 443.1 mW on the run test=workload, mode func, corner TT
   pass deck: ran 258 rules; markers in /var/cache/penacova-build/signoff/probe_engine/drc/violations.txt

The deck ran on 310 of the die's 1,550 windows, and judged no marker.

The failure is one port register's clock, the first stage of the
``rst_n`` synchronizer::

   fail port_skew/func/SS/clk: 0.079325 ns (at most 0.04545), u_clock_reset.u_core_sync.first_stage$_DFF_P_/CLK at 0.669, mean 0.5896; 1 of 505 port registers over
   fail port_skew/func/TT/clk: 0.04754 ns (at most 0.04545), u_clock_reset.u_core_sync.first_stage$_DFF_P_/CLK at 0.5086, mean 0.4611; 1 of 505 port registers over

That register stands at the die's west edge (1.2, 53.7 um), next to the
pin, and the tree hung it on a leaf of the west-edge tap 121 um north.
Its clock pin was so over 58 ps of slew at placement, and the
global-route stage's clock check gave it a clock buffer of its own. The
check keeps a port register on its leaf, but the flow's list of port
registers (``port_registers`` in ``flow/common/clock_fixes.tcl``) leaves
out the registers of the reset pins, which sign-off counts. The levels
check is open because the batcher's verdict is OPEN on its tool row.

Both partitions' sign-off runs were made again with signoff 1.6d on the
databases of partitions run 6: the bank SIGNOFF PASS (28 passed), the
batcher SIGNOFF OPEN (26 passed; open only on ``probe_batcher:rtl:random``,
whose two cycle-0 differences came back unchanged).

2 Clock tree
============

Run 11's global-route stage was stopped in its hold repair, which had
stalled. On its global routes a leaf buffer of the ``spine_east`` tap fed
two configuration flops in the rows north of bank 1 from the spine
through 133 um of wire over the bank. At FF, from the clock path of the
hold report into ``u_config.table_bits_crossing[1]/SI`` (slew, wire
delay and arrival, in ps)::

   250.9   83.6  474.1 ^ clkbuf_leaf_16_clknet_tap_spine_east/A (BUFx8_ASAP7_75t_L)

That scan input, fed by ``u_counters.count[4][20]``, read -38.1 ps of
hold there. The hold repair put one buffer ahead
of that scan input and then went on adding about one buffer a pass with no
gain: 2,300 buffers after 2,100 passes at -23.7 ps. The placement holds
31 flops in those rows: the TABLE_BITS crossing and its copy, and
counter and TABLE_BASE bits of the register block at the east end.

Commit 3b62248 gives the rows north of the north banks a clock region of
their own (``north``, 31 flops), fed from the trunk's east end. The tree
stage, run again on run 11's placement::

   cts: tap north behind 0 delay buffers, its flops at 654.5 ps against 654.5 ps
   cts: top flops clocked at 655.7 ps on average at SS
   cts: u_batcher/clk fed from clknet_delay_west_edge_9 through 2 repeaters and 1 delay buffers, -5.1 ps from its target of 470.1 ps
   stage 10_cts       SS setup WNS      7.1 ps  TNS        0.0 ps  hold WNS     13.1 ps  TNS        0.0 ps
   stage 10_cts       FF setup WNS    202.8 ps  TNS        0.0 ps  hold WNS    -12.4 ps  TNS      -60.5 ps

The north tap came out the slowest of the seven, so the other six were
delayed to it, and the top's flops are clocked 70.6 ps later on average
than in run 11 (585.1 ps). The port budgets are set from that mean, and
the partitions' feeds follow it. The tree is poor in those rows: the
global-route stage's clock check found 28 of their clock pins over 58 ps
of slew at placement, and gave each a buffer of its own. The tree stage's
own hold repair (``-max_buffer_percent 30``, not capped by the level)
stalled too, at -68.5 ps on the core reset synchronizer's scan enable,
from pass 20 to its end at pass 2,340.

3 Global route
==============

The global-route stage's hold repair, capped at 3% of the 38,725
instances a round (commit 3b62248), stopped at its cap in both rounds. In
the first it stalled at -18.2 ps on ``u_counters.count[4][26]`` (scan
input, north rows) from pass 70 on, with the total negative slack flat
from pass 270 (about 720 buffers); the padding then took the eight flop
inputs left to +12.4 ps or more::

   [INFO RSZ-0032] Inserted 1171 hold buffers.
   grt: hold repair stopped at its cap of 3% of the instances in buffers
   grt: u_counters.count[4][26]$_SDFFCE_PN0P_/SI padded with 3 buffers, hold 16.1 ps, setup 534.1 ps
   grt: u_clock_reset.u_core_sync.first_stage$_DFF_P_/SE padded with 2 buffers, hold 12.4 ps, setup 472.8 ps
   grt: 15 hold pad buffers; 0 ports and partition pins left:

The second round met hold with 1,207 buffers and padded none. Before
repair and after it::

   stage routed       SS setup WNS   -319.8 ps  TNS    -2159.9 ps  hold WNS   -183.6 ps  TNS   -19559.4 ps
   stage routed       FF setup WNS   -126.0 ps  TNS     -126.0 ps  hold WNS   -215.6 ps  TNS   -16548.7 ps
   stage 11_grt       SS setup WNS    -30.6 ps  TNS      -30.6 ps  hold WNS     25.8 ps  TNS        0.0 ps
   stage 11_grt       FF setup WNS    189.7 ps  TNS        0.0 ps  hold WNS     18.6 ps  TNS        0.0 ps

One setup endpoint was left, the batcher's ``probe_valid`` pin: the
input port's buffer and the AND with the intake register (35 ps) between
the port's budget of 380 ps and the batcher's pin budget of 410 ps. On
placement wires the same path reads +0.3 ps. The stage took 23 minutes.

4 Detailed route, ECO, trim and pads
====================================

Detailed routing took 38 minutes at twelve threads and ended with no
violation. The ECO stage read the extracted database, repaired setup (8
cells added, 26 resized) and one register clock pin's slew, rerouted 80
nets with no violation, and met every corner on its own session::

   eco: before SS setup WNS   -23.8 ps TNS     -27.5 ps  SS hold WNS    10.3 ps TNS       0.0 ps  FF hold WNS     3.2 ps TNS       0.0 ps  slew 0  cap 0
   eco: after  SS setup WNS    24.9 ps TNS       0.0 ps  SS hold WNS    10.0 ps TNS       0.0 ps  FF hold WNS     1.9 ps TNS       0.0 ps  slew 0  cap 0

The trim stage, one corner a session, read a hold miss that the two-corner
sessions do not time, from ``reg_clk`` into the TABLE_BITS crossing, and
closed half of it by threshold flavours::

   trim: before func setup SS    24.9 ps TT   149.6 ps  func hold FF    -9.9 ps TT     7.6 ps  scan_shift hold FF     2.3 ps
   trim: after  func setup SS    24.9 ps TT   149.6 ps  func hold FF    -4.7 ps TT     7.6 ps  scan_shift hold FF     2.3 ps

The new pad stage (commit 049f088, ``flow/common/pad.tcl``) timed the
trimmed database at FF alone, padded the three flop inputs under 3 ps,
and routed the seven nets that changed with no violation (20 minutes, most
of it the router's passes over the die)::

   pad: u_config.table_bits_crossing[0]$_DFF_P_/D padded with 2 buffers, hold 6.2 ps, setup 768.7 ps
   pad: u_config.table_base_crossing[23]$_DFF_P_/D padded with 1 buffers, hold 10.4 ps, setup 777.4 ps
   pad: u_beat_tracker.outstanding[5]$_SDFFE_PN0P_/SI padded with 1 buffers, hold 14.7 ps, setup 818.7 ps

(setup here at FF; that crossing path reads +604.5 ps of setup at SS).
The final database holds 30,918 cells. The partitions' stages were not run
again for the flow changes of commits 3b62248 and 049f088: each new step
acts only where a level sets its margin, which only the top does, and the
partitions' databases and views are those of partitions run 6 (``make
-o`` on the changed scripts in this build folder).

5 Own checks
============

On the sign-off runs' routed netlists and extractions of all three levels
(``CHECKS_SOURCE=routed``):

================================ =========================================================
Check                            Result
================================ =========================================================
flat timing                      FAIL: func SS setup -2.9 ps (TNS -2.9 ps), one endpoint,
                                 ``scan_in[11]`` into bank 3's ``u_fill.beat_data[187]/SI``,
                                 a shift path that the functional mode times; func FF hold
                                 +4.1 ps; func TT and every scan_shift corner met
                                 (run 9: -38.8 ps and -0.3 ps)
channels                         PASS: 8 plain channels, widest 10.842 um (limit 12.0 um)
SLVT share, bank/batcher/top     PASS: 9.9% / 19.9% / 0.6% (limit 28%)
four-state reset simulation      PASS (``make xcheck``); ``make xcheck-fails`` fails on its
                                 bad input as it should
lookup latency, RTL              8, 8, 8, 8 (``make sim-latency``)
================================ =========================================================

The clock tree across levels and the partitions' budgets, on the same
netlists:

================================ =========================================================
Check                            Result
================================ =========================================================
clock tree across levels         FAIL: skew 199.3 ps at SS over 13,447 sinks (limit 45 ps;
                                 run 9: 169.1 ps); the top's flops from 572.7 to 772.0 ps,
                                 mean 627.6 ps, the partitions' means 10.8 to 28.1 ps after
                                 it; 91 clock pins over 60 ps at SS, worst 213.0 ps at
                                 ``clkbuf_tap_north/A``, the north tap at the end of its
                                 200 um feed; 31 at the top, and 15 in each bank at its macro
                                 clock buffers (up to 201.2 ps)
partition budgets                FAIL at SS: 3 port groups over, all at the batcher:
                                 inner inputs 585.7 ps against 500 ps (``cfg_table_base[6]``),
                                 west inputs 420.7 ps against 410 ps (``probe_key[51]``),
                                 inner outputs 503.3 ps against 500 ps (``idle``); every
                                 bank group met; PASS at FF (run 9: 12 over at SS, 5
                                 under at FF)
scan shift, every chain          PASS at every level: 13,397 flops in 12 chains at the
                                 top, 0 of 512 pattern bits wrong in each chain
================================ =========================================================

Each own check's run on a bad input (``make checks-fails``) failed as it
should: flat timing on a 600 ps clock, budgets on a 50 ps bank budget,
channels on a 13.8 um channel, the clock tree on a netlist without a tree
and scan shift on tied scan inputs.

The budgets check first stopped on the bank's output hold budget
(``set_output_delay -min -50``), whose value it took for an option;
commit 4d06a1a reads a negative delay as a value.

6 Open
======

- The reset synchronizer's port skew (section 1). The flow's port-register
  list should count the registers of the reset pins, as sign-off does, so
  that the clock checks keep them on their leaves; that changes the
  global-route and ECO stages of every level. Keeping it on its leaf is
  not enough: with its clock pin tied straight to the leaf net, on the
  final database with that net on a placement estimate, it read 112 ps of
  slew at TT and 114 ps at SS, and still 31 ps after its leaf's other
  flops at SS. It needs a clock source by the pin, such as a clock region
  of its own at the west edge's south end, behind delay buffers as the
  west-edge tap is.
- The batcher's tool row, so the top's levels check stays open.
- The tree stage's own hold repair is not capped by the level and stalled
  in this run (section 2); the north tap made every tap 70.6 ps later.
- Flat timing's one shift path in the functional mode (section 5).

7 Verdict with this run's pending rows
======================================

``signoff/pending`` now holds a row for the port skew of the reset
synchronizer. A run of the two groups that were not passed
(``signoff run signoff/probe_engine.toml --only clocks,levels``) then
reads both as open on their rows::

   OPEN  levels       1 of 2 items passed, 0 s
   SIGNOFF PARTIAL probe_engine (not signed off): 0 passed; open: clocks, levels; not run: ...

The whole run was not made again with those rows.
