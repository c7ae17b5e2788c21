..
   ==========================================================================
   probe_engine_route_15.rst : top on the batcher of partitions run 7, eight
   clock regions, incremental ECO route
   ==========================================================================

=======================================================
Top Run 15: Eight Clock Regions on the Rebuilt Batcher
=======================================================


1 Result
========

The top was laid out again on the batcher of partitions run 7
(``runs/partitions_route_7.rst``) and the bank of run 6, from run 11's
placement as runs 12 to 14 were, with the flow of commit c5e032f, at
twelve threads, each stage run by hand with the command that make uses
(scan stitch to GDS in 2 hours 33 minutes, with a CI run beside the
detailed route). Two flow changes are new against run 14:

- The rows above the banks have two clock taps, ``north_west`` fed from
  trunk node ``west_n`` and ``north`` fed from ``east_2``, and every tap
  feed longer than 50 um carries BUFx12 repeaters (commit c5e032f).
- The ECO stage keeps its global route incremental about the patch
  (commit 6c5ce2f).

The first whole sign-off run (``signoff run signoff/probe_engine.toml -j
10 --record``) failed the macros check: the final database held run 6's
batcher abstract, which run 11's placement had been made on, and whose
obstructions reach 36 nm lower than those of run 7's abstract, on twelve
layers. That run was stopped, and the final database was read again from
its DEF under the current abstracts by ``scripts/refresh_abstracts.tcl``
(commit 1be84bf), which found every instance, net, port and row and each
block's size and pins unchanged. The second run passed every check but
levels, which read the bank's report of partitions run 6 as stale: the
bank's design files include the batcher's RTL, which commit 6d6a84b
changed after that report. The bank's sign-off run was made again on the
same layout, and then the top's::

   SIGNOFF PASS probe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Among its items::

   pass setup/func/SS: 0.004284 ns (at least 0), u_clock_reset.u_core_sync.sync_out$_DFF_P_/QN to intake_open$_DFF_P_/D
   pass hold/func/FF: 0.00498 ns (at least 0), probe_key[56] to u_batcher/probe_key[56]
   pass port_skew/func/SS/clk: 0.037222 ns (at most 0.04545), u_fill.beat_data[247]$_DFF_P_/CLK at 0.5654, mean 0.5282; 0 of 505 port registers over
   pass slew/func/TT: 54.697 ps (at most 60), u_counters.count[0][23]$_SDFFCE_PN0P_/CLK; 0 of 4820 pins over
   pass drop/VDD: 1.8114 % (at most 2), 12.7 mV at u_bank0 (160.368, 230.397)
   pass drop/VSS: 1.7871 % (at most 2), 12.5 mV at u_bank3 (358.656, 72.927)
   pass total: 443 mW on the run test=workload, mode func, corner TT

DRC ran 258 rules on 310 of the die's 1,550 windows, which the command
draws, and judged none broken; 437,554 markers in 15 rules that stock
blocks also break are not judged. LVS traced every net with no short or
open.

2 Clock tree
============

The tree stage made eight taps. The feeds of ``north_west`` (184.5 um),
``north`` (171.2 um) and ``west_edge`` (161.3 um) took 3, 2 and 2
repeaters. The slowest tap is now ``north``, at 611.1 ps on placement
parasitics at SS (run 14: 654.5 ps, also ``north``), and the other taps
took delay buffers to within 10 ps of it::

   cts: tap west_north behind 11 delay buffers, its flops at 617.4 ps against 611.1 ps
   cts: tap north_west behind 9 delay buffers, its flops at 617.7 ps against 611.1 ps
   cts: tap north behind 0 delay buffers, its flops at 611.1 ps against 611.1 ps
   cts: tap west_edge behind 14 delay buffers, its flops at 601.1 ps against 611.1 ps
   cts: tap west behind 4 delay buffers, its flops at 614.3 ps against 611.1 ps
   cts: tap spine_west behind 2 delay buffers, its flops at 607.8 ps against 611.1 ps
   cts: tap spine_east behind 1 delay buffers, its flops at 601.7 ps against 611.1 ps
   cts: tap east behind 1 delay buffers, its flops at 610.8 ps against 611.1 ps
   cts: u_batcher/clk fed from clknet_delay_west_edge_6 through 1 repeaters and 1 delay buffers, -5.0 ps from its target of 416.9 ps

The stage took 30 minutes, inserted 3,354 hold buffers and ended at::

   stage 10_cts       SS setup WNS     13.5 ps  TNS        0.0 ps  hold WNS     17.1 ps  TNS        0.0 ps
   stage 10_cts       FF setup WNS    204.7 ps  TNS        0.0 ps  hold WNS      5.4 ps  TNS        0.0 ps

On that database, with the partitions' sign-off extractions and the top's
placement estimates, the clock-tree check's spread of late arrivals at SS
was 113.8 ps; run 14's tree stage on the same inputs gave 130.1 ps.

3 Global route and detailed route
=================================

Global route (31 minutes) gave three register clock pins of the north rows
buffers of their own, stopped both hold repairs at the 3% cap (1,172 and
1,208 buffers, 3 pads in the first) and had no overflow::

   stage 11_grt       SS setup WNS     -4.3 ps  TNS       -4.3 ps  hold WNS     24.4 ps  TNS        0.0 ps
   stage 11_grt       FF setup WNS    193.5 ps  TNS        0.0 ps  hold WNS     18.5 ps  TNS        0.0 ps

Detailed routing took 53 minutes, part of them beside a CI run, and ended
with no violation on 30,922 cells.

4 ECO, trim and pads
====================

The routed database, extracted, read::

   eco: before SS setup WNS   -45.5 ps TNS     -88.8 ps  SS hold WNS    -9.4 ps TNS      -9.4 ps  FF hold WNS    -8.1 ps TNS    -116.7 ps  slew 0  cap 0
   eco: before 5 port registers of clk more than 40 ps after the mean of 563.6 ps
   eco: before 8 register clock pins over 58 ps of slew

The worst setup endpoint is ``u_fill.beat_drop_event``, as in run 14. The
stage moved the five late port registers (beat data registers of the
west-north tap) one level up their tree, gave eight register clock pins
buffers of their own, resized 75 cells (69 to another threshold flavour)
and added 107 hold buffers: 115 cells added and 380 nets changed. With the
global route kept incremental, the detailed router went from 1,048
violations in its first iteration to none in its seventh::

   eco: round 1, 0 violations after detailed route
   eco: after  SS setup WNS     4.3 ps TNS       0.0 ps  SS hold WNS     8.2 ps TNS       0.0 ps  FF hold WNS     5.1 ps TNS       0.0 ps  slew 0  cap 0
   eco: after  3 register clock pins over 58 ps of slew

The three clock pins over the stage's 58 ps guard at SS are left to
sign-off, whose limit is 60 ps at TT. The stage took 33 minutes. The trim
stage found no endpoint under 1 ps of hold, and the pad stage no flop
input under 3 ps at FF, so both passed the database on unchanged.

5 Own checks
============

The own checks ran on the sign-off run's routed netlists and extractions
of all three levels (``make checks`` and the rest with
``CHECKS_SOURCE=routed``, the partitions' sign-off runs of partitions
runs 6 and 7):

- Clock tree across both levels: the spread of late arrivals is 123.4 ps
  at SS (run 13: 200.3 ps), 108.9 ps at TT and 99.8 ps at FF, against the
  45 ps target::

     clock_tree: func SS probe_engine   4828 sinks  insertion min  513.0  mean  563.0  max  610.4 ps
     clock_tree: func SS u_bank0       789 sinks  insertion min  557.7  mean  578.7  max  631.4 ps
     clock_tree: func SS u_batcher    5463 sinks  insertion min  586.4  mean  611.8  max  622.9 ps
     clock_tree: func SS skew 123.4 ps over 13447 sinks, limit 45.0 ps

  The top's own flops span 97.4 ps (run 13: 200.3 ps). The batcher's
  flops are clocked 48.8 ps after the top's mean (run 13: 23.8 ps): the
  tree stage set the partitions' clock feeds on placement parasitics, on
  which the top's flops came 607.5 ps behind the pin, and routed and
  extracted they are 44.5 ps sooner, while the partitions' own trees are
  routed already. 96 tree pins are over 60 ps of slew at SS: 36 at the
  top (worst 106.8 ps at a leaf buffer of the spine_east tap; run 13:
  215.9 ps at the north tap) and 15 in each bank at its macro clock
  buffers (up to 201.2 ps). The register clock pins are all within the
  limit in sign-off.
- Flat timing: func SS setup -26.3 ps (TNS -34.9 ps) on two endpoints,
  ``scan_in[11]`` and ``scan_in[10]`` into scan inputs of ``u_bank3``,
  timed in the functional mode against the SDC's nominal 100 ps outside
  the scan ports, through 600 ps of port wire and three of the bank's hold
  buffers; func FF hold +5.3 ps; func TT and every shift-mode corner met.
  Run 13's failing path, ``probe_valid`` into the batcher's
  ``u_control.idle``, now meets.
- Partition budgets: every bank group met; four misses at SS, all at the
  batcher::

     batcher  west_inputs      443.3 (410) *     -5.5 (0) *    7.7 (0)     probe_valid | probe_key[2]
     batcher  west_outputs     388.4 (410)       38.0 (0)      24.7 (0)
     batcher  inner_inputs     585.7 (500) *     47.6 (0)      33.7 (0)    cfg_table_base[1]
     batcher  inner_outputs    555.0 (500) *     57.8 (0)       7.2 (0)    idle

  (setup at SS, hold at SS, hold at FF, with the budget in parentheses).
  Against run 13, ``west_inputs`` went from 453.9 to 443.3 ps and
  ``inner_inputs`` from 593.6 to 585.7 ps, and ``inner_outputs`` from
  516.7 to 555.0 ps; the hold budget of ``west_inputs`` at SS is a new
  miss. Each figure counts from the batcher's reference register, and the
  batcher's flops are now clocked 25 ps later against the top's than in
  run 13, which helps the inputs' setup and costs the outputs' setup and
  the inputs' hold by about as much. The rest is the top's paths, each
  read on this run:

  - ``idle`` is captured by ``batcher_idle_seen``, whose other loads are
    the register block's status read and the TABLE_BASE copy's load logic
    in the east column; the placer put it at x 455.9 um, 410 um from the
    pin. A trial placement that held it beside the pin (scratch, not
    committed) moved the miss to the status read path
    (``batcher_idle_seen`` to ``u_registers.axi_rdata[0]``, -54.8 ps at SS
    after the tree stage's repair), and the same global placement put the
    intake register's AND gate in the east column (-80.9 ps into
    ``intake_open``), so it was not taken.
  - ``probe_valid`` passes a 29 ps hold buffer at the port, which the tree
    stage's hold repair put there on the batcher's timing model, and the
    intake AND gate; the budgets check reads 36.3 ps of hold margin at
    that pin at FF with the buffer in place (about 12 ps of it the
    buffer's), so the buffer is not needed against the budget.
- Channels: 8 plain channels, widest 10.842 um (limit 12 um).
- Scan shift: every chain of every level passes (13,397 flops in 12
  chains at the top).
- SLVT share at the top: 205 of 31,037 cells, 0.7%.
- Lookup latency in routed-netlist simulation: 8 cycles at every bank.
- Four-state reset simulation: pass. Each check's ``-fails`` target
  rejected its bad input.

6 Open
======

- The batcher's budgets at SS (section 5): ``inner_outputs`` at ``idle``
  and ``west_inputs`` at ``probe_valid`` are over their budgets and over
  their run 9 figures; the causes found are listed there, and no mend has
  been laid out.
- The partitions' clock feeds are set on the tree stage's placement
  parasitics; routed, the top's flops come 44.5 ps sooner and the
  partitions land 12.8 to 48.8 ps after them.
- Flat timing in the functional mode on two scan inputs of ``u_bank3``.
- Clock skew across levels, 123.4 ps against the 45 ps target; the bank's
  own tree spreads 73.7 ps at SS.
- The tree stage's hold repair is still not capped by the level.
