..
   ==========================================================================
   partitions_route_4.rst : bank and batcher after the revised RTL
   ==========================================================================

==================================================
Partitions Run 4: Window Depth 64 and Clock Feeds
==================================================

1 Result
========

Both partitions were rebuilt from synthesis with the RTL frozen again
(window depth 64, commit f5db62f) and the flow of commits 36302a4 and
cbc9f2d, at four threads, and judged by ``make
build/signoff/LEVEL/report.json``::

   SIGNOFF PASS probe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL probe_batcher (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank signs off, with its frozen outline as a goal. The batcher misses
setup at SS on the window's insertion paths and passes every other check::

   fail setup/func/SS: -0.038826 ns (at least 0), u_allocate.insert_bucket[15]$_DFFE_PP_/QN to u_window.aged[2060]$_DFF_P_/D; 667 of 10898 endpoints miss, by 6.808 ns in all

2 Bank
======

The bank's macro clock buffers now hang one level below its root net
(specification, section 8), and tree buffers are sized to 50 ps of slew at
SS. The first sign-off run of the bank after this change failed one item::

   fail port_skew/func/SS/clk: 0.045971 ns (at most 0.04545), u_fill.beat_data[64]$_DFF_P_/CLK at 0.1296, mean 0.1756; 1 of 566 port registers over

The clock fixes for early port registers, which only the top used, now
find port registers by the level's own ports, and the bank sets the same
30 ps threshold as the top. The global-route stage then delayed that
register::

   grt: placed 1 port registers of clk more than 30 ps before the mean of 220.0 ps
   grt: round 1, 1 early port registers on 1 clock nets delayed

and the second run passed with port skew 25.2 ps at SS.

3 Batcher
=========

The batcher synthesizes to 33,348 cells at depth 64 (19,016 at 17). Its
outline keeps the width of 49.302 um and takes its height from the
synthesized area at 55%: 49.302 x 194.940 um. Placement met setup with
1.7 ps to spare (ideal clock), the tree stage 12.4 ps at SS, and global
route 4.1 ps after repair. Extracted, the routed database read 43 ps
worse on the window's insertion paths::

   eco: before SS setup WNS   -38.8 ps TNS   -6808.1 ps  SS hold WNS    37.6 ps TNS       0.0 ps  FF hold WNS    17.0 ps TNS       0.0 ps  slew 0  cap 0

The worst path runs from the allocation register ``insert_bucket`` through
164 ps of buffers that carry it to the 64 compares, the compare tree, the
insertion decision and a select buffer with 22 loads to the aged entry
register. Its launch clock arrives 46 ps after its capture clock with the
derates (raw arrivals 219.4 to 254.5 ps over the batcher's 5,380 flops).

The ECO stage's setup repair crashed on this database, first in buffer
removal and then, with buffer removal left out, in a threshold swap::

   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
   ...
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)

A run of the stage with ``set_routing_layers`` moved after the repair
crashed the same way. A second global route with the setup repaired 40 ps
above the SDC (``grt_setup_margin``) was stopped after about 12 minutes
with 2,984 endpoints still under the margin. The views and the sign-off
run above therefore come from the routed database of the first run, with
the ECO stage's repair switched off (``ECO_REPAIR=0``), so that the top
could be built on them.

A trial build of the batcher, from synthesis in a separate clone, kept the
new bucket in four copies of the allocation register, one for the compares
of each quarter of the window, and repaired setup 15 ps above the SDC at
global route. It synthesized to 33,230 cells, placed at +0.2 ps, left
global route at +15.1 ps after repair, and read, routed and extracted::

   eco: before SS setup WNS    -2.9 ps TNS     -15.0 ps  SS hold WNS    41.7 ps TNS       0.0 ps  FF hold WNS    15.9 ps TNS       0.0 ps  slew 0  cap 0

Bench, coverage and mutants pass on it at the batcher and the top. The RTL
change and the margin are in commit 5b9865e. That batcher has not been
through the ECO stage, its views or sign-off, so the figures below are of
the build without the copies, and the window path stays open
(``signoff/pending``).

4 Figures
=========

The table below gives the sign-off figures of both partitions.

========================= ======================= ========================
Figure                    Bank                    Batcher
========================= ======================= ========================
Setup WNS, SS / TT / FF   92.0 / 149.4 / 180.4 ps -38.8 / 54.7 / 72.7 ps
Hold WNS, SS / TT / FF    18.0 / 14.0 / 9.0 ps    37.2 / 27.7 / 17.1 ps
Clock skew / latency      41.5 / 178.0 ps         33.1 / 215.7 ps
Clock-pin slew (TT)       43.4 ps                 29.7 ps
Port skew (SS)            25.2 ps                 17.7 ps
IR drop, VDD / VSS        0.74% / 0.74%           0.64% / 0.68%
Power (workload)          80.2 mW                 31.0 mW
Synthesized cells         3,341                   33,348
Placed cells              7,345                   37,374
SLVT share                10.3%                   18.8%
Outline                   187.488 x 127.440 um    49.302 x 194.940 um
DRC                       0                       0
========================= ======================= ========================

Against run 3, the bank's clock latency fell from 200.6 to 178.0 ps and
its skew from 62.3 to 41.5 ps. The batcher's mean flop arrival behind its
pin is 197.6 ps at SS in its view (152.2 ps at depth 17).

5 Not run or open
=================

- The batcher's setup at SS (-38.8 ps, 667 endpoints).
- The ECO stage cannot repair a routed database with many setup misses
  (the crashes above); the global-route margin is the stage that must
  close the window paths.
