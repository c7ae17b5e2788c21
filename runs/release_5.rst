..
   ==========================================================================
   release_5.rst : make signoff from a clean checkout, commit 3b181a6
   ==========================================================================

=============================================
Release Run 5: make signoff, Clean, 3b181a6
=============================================

1 Result
========

``make -j2 signoff`` ran in a fresh clone of commit 3b181a6 outside the
project's folder, from 14:35 to 17:42 for every level to GDS: the bank and
the batcher side by side, then the top from its floorplan (the first top
built from the floorplan by the committed flow since top run 11). The run
is not a release:

- The bank reads SIGNOFF PASS, 27 passed.
- The batcher reads SIGNOFF FAIL, 25 passed, on setup at SS.
- The top's stages reached GDS, and its ECO stage passed one slew miss on
  to sign-off, the one that the top's electrical check of
  ``make signoff`` from a clean checkout of this commit fails on. The
  top's sign-off run was stopped before its verdict, once the cause was
  found in the flow's own figures (section 4), so that the machine could
  serve the repair run, top run 17 (``runs/probe_engine_route_17.rst``).
- The own checks did not run.

2 Bank
======

Rebuilt from RTL to GDS at four threads in 30 minutes::

   SIGNOFF PASS probe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +6.1 ps at SS, hold +3.9 ps at FF, 80.4 mW. Partitions run 6 read
+5.9 ps and +3.4 ps: the shared stage scripts have changed since that
run, and the bank had not been built again by the committed flow.

3 Batcher
=========

Rebuilt from RTL to GDS at eight threads in 1 hour 26 minutes. Its
routed database read -11.0 ps at SS, and the trim stage's three rounds,
five cells each, took it only to -4.0 ps::

   trim: after  func setup SS    -4.0 ps TT   100.8 ps  func hold FF    13.4 ps TT    26.3 ps  scan_shift hold FF    13.4 ps

Sign-off read the same path::

   FAIL  slack        35 of 36 items passed, 231 s
           fail setup/func/SS: -0.004017 ns (at least 0), u_directory.released[16]$_SDFF_PN0_/QN to u_window.aged[2598]$_DFF_P_/D; 2 of 11060 endpoints miss, by 0.005856 ns in all

Hold at FF (+13.4 ps) and power (31.0 mW) equal partitions run 7's, but
the wire length is 191,553 um against 191,602 um, so the layout is not
run 7's. Commits after that run changed the shared stage scripts (the
tree script at c5e032f); which change moved the layout was not traced.

4 Top
=====

The top's stages, at eight threads to placement and twelve after it, on
these partitions:

=================== =========== =========== =====================
Stage               Setup SS    Hold FF     Notes
=================== =========== =========== =====================
placement           +14.1 ps                ideal clocks
clock tree          +13.6 ps    +8.7 ps
global route        -76.3 ps    +18.2 ps    one endpoint, ``u_registers.axi_rdata[0]``
routed, extracted   -15.5 ps    +1.3 ps     slew 2
ECO                 +17.5 ps    +6.9 ps     slew 1
trim, pads          +17.5 ps    +3.4 ps
=================== =========== =========== =====================

The ECO stage repaired setup and the slew limit, and wrote::

   eco: after  SS setup WNS    17.5 ps TNS       0.0 ps  SS hold WNS    16.7 ps TNS       0.0 ps  FF hold WNS     6.9 ps TNS       0.0 ps  slew 1  cap 0
   eco: limits still missed after repair, left to sign-off

On the ECO stage's extraction the one pin left reads::

   wire10146/A                           320.0  390.9  -70.9 (VIOLATED)

This is the pin and the slew (0.3909 ns at SS, 0.3851 ns at TT and
0.3853 ns at FF) on which the top's electrical check of ``make signoff``
from a clean checkout of commit 3b181a6 fails.

``wire10146`` is a repeater of the scan-enable tree, driving six scan
enables of the configuration registers in the rows above bank 0. Global
placement's design repair, which frees the test pins, put it and its
driver ``max_length10147`` 106 um apart on one vertical line at x =
188.3 um; legalization then took ``wire10146`` to the row above bank 0
at y = 298.6 um, 161 um from its driver in the spine, with bank 0
(y = 169.0 to 296.5 um) between them. The estimate after placement read
200.2 ps at the pin, but the net detours round the bank, and on the
global routes of a session opened on the global-route stage's database
it read 765.5 ps.

The global-route stage repairs the design on those routes, but with the
test pins under the SDC's case analysis, and the resizer leaves nets
under case analysis alone. In that session, ``repair_design`` with the
case analysis added 45 instances and left the pin at 765.5 ps; with
``scan_en`` and ``test_mode`` freed it added 8 more and the pin read
151.0 ps. No stage after placement had repaired the test nets on routes,
and the ECO stage's repair, on Steiner estimates, could not find a
repeater place that the route would not detour round.

5 What was not run
==================

The top's sign-off run and the own checks. ``make all`` was not run.
The run took 3 hours 7 minutes to the top's GDS with two jobs, of which
the top took 1 hour 39 minutes from its floorplan.
