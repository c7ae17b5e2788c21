..
   ==========================================================================
   release_6.rst : make signoff from a clean checkout, commit 9220951
   ==========================================================================

=============================================
Release Run 6: make signoff, Clean, 9220951
=============================================

1 Result
========

``make signoff`` ran in a fresh clone of commit 9220951 outside the
project's folder, with no build folder, as ``make -j2 signoff``, from 03:20. It was
stopped at about 09:00, when the project's work on this machine had to
end, in the top's pad stage:

- The bank reads SIGNOFF PASS, 27 passed, with the figures of release
  run 5.
- The batcher reads SIGNOFF PASS, 26 passed, with figures that differ
  from those of the earlier make signoff of commit 452db5b (section 3).
- The top's stages reached the pad stage's detailed route. Its ECO stage
  met setup at SS (+15.6 ps) and left -2.7 ps of hold at FF, which the pad
  stage took up with two buffers. The top has no GDS and no verdict.
- The own checks did not run.

The run is not a release. The batcher took 2 hours 10 minutes to GDS
and the top 3 hours 25 minutes from its floorplan to the pad stage, so a
whole make signoff needs over six hours on this machine, with the top's
sign-off run (about 45 minutes at twelve jobs) and the own checks still
to come.

2 Bank
======

Rebuilt from RTL to GDS at four threads from 03:20 to 04:32, its views
written by 04:42, and signed off by 05:01::

   SIGNOFF PASS probe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================== =========== =========== ========= =========================
Stage               Setup SS    Hold FF     Cells     Notes
=================== =========== =========== ========= =========================
placement           +61.1 ps                4,734     ideal clocks
clock tree          +18.1 ps    +12.9 ps    6,705
global route        +14.2 ps    -9.6 ps               before repair
global route        -0.0 ps     +13.2 ps    7,747     after repair
routed, extracted   -15.2 ps    +4.5 ps               slew 2
ECO                 +5.7 ps     +4.4 ps     7,751     no trim or pad margin
sign-off            +6.1 ps     +3.9 ps     7,751     80.38 mW, IR 0.745%
=================== =========== =========== ========= =========================

Detailed routing took 30 minutes, and the ECO stage's detailed route of
38 changed nets 11 minutes. Every figure of the sign-off run equals that
of release run 5 (setup +6.1 ps at SS, hold +3.9 ps at FF, 80.38 mW,
5.21 mV of drop, port skew 22.7 ps, clock-pin slew 37.6 ps, 7,751 placed
cells).

3 Batcher
=========

Rebuilt from RTL to GDS at eight threads from 03:20 to 05:34, views
included:

=================== =========== =========== ========= =========================
Stage               Setup SS    Hold FF     Cells     Notes
=================== =========== =========== ========= =========================
placement           +9.7 ps                 33,682    ideal clocks
clock tree          +13.1 ps    +14.3 ps    35,936
global route        -40.6 ps    +13.2 ps              before repair
global route        +15.5 ps    +19.5 ps    37,802    after two rounds
routed, extracted   -6.1 ps     +13.5 ps              ECO repair off
trim                +5.4 ps     +13.5 ps              9 cells made SLVT
sign-off            +5.4 ps     +13.5 ps    37,802    31.23 mW, IR 0.678%
=================== =========== =========== ========= =========================

Global route took 44 minutes and detailed routing 49. The global-route
stage wrote 37,802 cells, as in the earlier make signoff of commit
452db5b, but the routed database read -6.1 ps at SS against -10.3 ps
there, and the trim stage took it to +5.4 ps against +12.1 ps: detailed
routing at eight threads did not repeat on this machine, and the top
built on these views differs from that run's too.

Sign-off ran from 05:35 to 06:05, beside the top's stages::

   SIGNOFF PASS probe_batcher: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its worst setup path at SS runs from ``u_allocate.compare_bucket[23]`` to
``u_window.aged[1987]`` (+5.4 ps), and its worst hold path at FF from
``u_hash.out_key[42]`` to the low probe register file's write data
(+13.5 ps). Port skew reads 23.6 ps at SS, clock-pin slew 23.8 ps at TT,
IR drop 0.678% (4.75 mV) at VSS, and the mutants 100% and 90%.

4 Top
=====

The top started from its floorplan at 05:34, once both partitions' views
were written, at eight threads to placement and twelve after it:

=================== =========== =========== ========= =========================
Stage               Setup SS    Hold FF     Cells     Notes
=================== =========== =========== ========= =========================
placement           -2.6 ps                 23,738    ideal clocks
clock tree          +18.7 ps    +5.2 ps     27,254
hold session, FF                +19.5 ps    27,916    ``reg_clk`` paths only
global route        -297.9 ps   -211.9 ps             before repair
global route        -115.3 ps   +18.1 ps    30,566    after two rounds
routed, extracted   -33.7 ps    -6.3 ps               SS hold -9.0 ps
ECO                 +15.6 ps    -2.7 ps     30,677    111 cells added, 83 resized
trim                +13.6 ps    -2.7 ps               no cell changed
pad                                                   2 buffers, run stopped in its route
=================== =========== =========== ========= =========================

The tree stage took 39 minutes, most of it in its hold repair, which
stayed at -38.6 ps on ``u_config.flush_request_seen`` (a scan input) from
pass 370 to pass 1,770 at about one buffer a pass before it moved on. The
global-route stage took 31 minutes and detailed routing 49, with no
violation.

The global-route stage's worst path, -115.3 ps at SS, ends at
``intake_open``, the register that gates the probe handshake at the west
pins (x 2.4 um). Its next state is the AND of the core port reset, from
``u_clock_reset.u_core_sync.sync_out`` at the west edge (x 2.3 um), and
``u_config.cfg_intake_allowed``, which placement left beside the register
block at (456.8, 265.4) um. The NOR gate that combines them stands at
x 454.8 um, beside ``cfg_intake_allowed``, so the reset path crosses the
die twice, about 900 um through 19 repeaters. Global placement holds the
registers that drive a batcher pin beside the batcher, but
``cfg_intake_allowed`` drives ``intake_open``, a top register, and is not
held. The routed and extracted database read -33.7 ps at SS
(TNS -396.6 ps), and which endpoint was worst there was not read.

The ECO stage moved one late port register to an earlier clock tap, gave
one register clock pin a buffer of its own for its slew, and repaired
setup and hold in one round, whose detailed route of the changed nets
took 36 minutes and ended with no violation::

   eco: after  SS setup WNS    15.6 ps TNS       0.0 ps  SS hold WNS    16.4 ps TNS       0.0 ps  FF hold WNS    -2.7 ps TNS      -3.6 ps  slew 0  cap 0

The pad stage padded the two scan inputs left under margin,
``u_reorder_buffer.u_retire.skid_row_id[8]`` and ``[9]``, with one buffer
each (hold 8.3 ps and 10.2 ps afterwards), and routed their four nets
again.

5 Own checks
============

None ran: they follow the top's sign-off run in ``make signoff``.

6 What was not run
==================

The top's pad stage to its end, its finish, GDS and sign-off run, the
own checks and ``make all`` (the hand-off views). The build lay outside the project's folder and was
lost when the run was stopped. The README's layout picture was not drawn
from it.

7 Earlier run: make signoff of 452db5b
======================================

``make -j2 signoff`` in a fresh clone of commit 452db5b, with no build
folder, took about five hours on eight cores, on an earlier machine. Its
build was lost with that machine; the figures below were read from its
output before then, and no report of it is kept.

============================================ ==========================================================
Check                                        Result
============================================ ==========================================================
Bank                                         SIGNOFF PASS, setup +6.1 ps at SS, hold +3.9 ps at FF
Batcher                                      SIGNOFF PASS, setup +12.1 ps at SS, hold +13.5 ps at FF
Top                                          SIGNOFF PASS, 29 passed, setup +3.1 ps, hold +5.0 ps;
                                             the ECO stage left no pin unpadded
Flat timing, hold                            met at every corner of both modes (func FF +6.8 ps,
                                             SS +20.1 ps)
Flat timing, shift mode setup                met at every corner (SS +278.0 ps)
Flat timing, func SS setup                   -9.4 ps, TNS -16.9 ps: ``scan_in[10]`` to the scan input
                                             of ``u_bank3/u_dispatch.input_entry[108]``, and -7.4 ps
                                             from ``scan_in[11]`` to ``u_bank3/u_fill.beat_data[187]``
Budgets                                      1 miss: the batcher's ``inner_inputs`` 523.3 ps against
                                             500 ps at ``rob_credit[0]``; ``probe_inputs`` hold
                                             -0.3 ps at SS and +2.2 ps at FF against -40 ps
Clock tree                                   skew 113.9 ps at SS, 95 of 16,599 tree pins over 60 ps,
                                             the worst 201.2 ps at a bank's macro clock buffer
Other own checks                             pass: channels, scan shift, SLVT share, routed-netlist
                                             latency (8 at every bank), four-state check, every
                                             ``-fails`` target
============================================ ==========================================================

The run ended ``signoff: FAIL`` on the flat timing, budgets and clock
tree checks. The flat timing miss crosses the top's port wire into the
bank's scan input, in the functional mode, which times the scan ports
against a nominal 100 ps outside the top.

Commit 9220951 changes comments and the pending list only, so the
difference between that run and this one comes from the machine.
