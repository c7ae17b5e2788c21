..
   ==========================================================================
   partitions_route_6.rst : both partitions rebuilt by make from RTL
   ==========================================================================

==================================================
Partitions Run 6: Rebuilt by Make from a New Build
==================================================

1 Result
========

The build folder was empty at the start of this run, so both partitions
were rebuilt from their RTL by make alone (``make -j2`` on the final GDS
and the four views of each, four threads a partition), with the flow of
commit 3d0f332. That commit turns the batcher's ECO repair off in its
settings, so the routed batcher goes to the trim stage unchanged, as it
did by hand in partitions run 5. The partitions' RTL is that of run 5.
Both levels were then judged by the signoff command on their final
databases::

   SIGNOFF PASS probe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN probe_batcher (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both partitions repeated partitions run 5 to the last digit, so the figures
of that run now come from committed files alone.

2 Bank
======

The bank repeated partitions run 5 to the last digit at every stage:
+18.1 ps after the tree, -15.2 ps (TNS -51.7 ps) routed and extracted, 4
cells added and 15 resized by the ECO stage, +5.5 ps after it. Its
sign-off run passed with the same figures: setup +5.9 ps at SS, hold +3.4
ps at FF, port skew 22.4 ps, clock-pin slew 37.3 ps, 80.4 mW and IR drop
0.74%.

3 Batcher
=========

The batcher took the same path as the hand-made one of run 5, now from its
settings. Global route repaired 409 setup endpoints to its 15 ps margin and
added 1,895 hold buffers (110 minutes), detailed routing ended with no
violation after 55 minutes, and the ECO stage wrote the routed database on
unchanged::

   eco: before SS setup WNS    -2.3 ps TNS      -2.3 ps  SS hold WNS    41.7 ps TNS       0.0 ps  FF hold WNS    15.8 ps TNS       0.0 ps  slew 0  cap 0
   eco: setup left to sign-off, repair is off for probe_batcher in its settings

The trim stage then swapped the same five masters as in run 5::

   trim: round 1, flavours SL SL L SL SL: least slack 16.8 ps (setup 16.8, hold 37.1), was -2.3 ps
   trim: round 2, no endpoint under 2.0 ps of setup with cells to trim

Sign-off read setup +16.8 ps at SS, hold +15.8 ps at FF, port skew 26.9
ps, clock-pin slew 23.9 ps, IR drop 0.68% and 31.0 mW, on 37,203 placed
cells. The timing views that the top reads were written after the trim.
The RTL check's random half still fails on the two merged bits of the
fetch request register in cycle 0, which stands in ``signoff/pending`` as
a tool row::

   fail random: 2 differences from the RTL in 64 random runs of 20000 cycles: fetch_request[32] in cycle 0, fetch_request[63] in cycle 0

Both differences would go if the register held ``bucket[1:0]`` once and
drove both fields from it, which changes the batcher's RTL and needs its
layout again.

4 Times
=======

Both partitions were made with ``make -j2`` at four threads each, beside
testbench and sign-off work on the other cores:

=================== ============ ============
Stage               Bank         Batcher
=================== ============ ============
synthesis to CTS    4 min        31 min
global route        3 min        110 min
detailed route      16 min       55 min
ECO and trim        11 min       36 min
finish and views    2 min        5 min
all                 36 min       3 h 57 min
=================== ============ ============

With the top's two hours after them, a rebuild of the whole design from
RTL takes about six hours before its sign-off runs.
