..
   ==========================================================================
   probe_bank_place_1.rst : bank, first synthesis to placement
   ==========================================================================

=====================================
Bank Run 1: Synthesis to Placement
=====================================

1 Result
========

The bank RTL was synthesized by ORFS at the SS corner (LVT, RVT and SLVT,
no adder map, ``-noabc``, flat) and taken through the flow's own stages to a
legal placement. Setup closes with a large margin. The figures below are
at SS, 0.63 V, 100 C, with 5% derates, 10% on the macros, 27 ps of setup
and 8 ps of hold uncertainty, ideal clocks and placement parasitics.

==================== ================= =================
Figure               Synthesis         Placement
==================== ================= =================
Cells                3,341             4,716
Cell area            484.5 um2         655.2 um2
Macro area           11,797.6 um2      11,797.6 um2
Utilization          52.9%             53.6%
SLVT share           28.3%             16.0%
Setup WNS            187.2 ps          129.6 ps
Hold WNS (ideal)     not timed         11.3 ps
==================== ================= =================

The cell count is a sixth of the planned 19,000. Ten macros hold almost all
of the bank's area, so the outline derived from the synthesized area at 53%
is a die of 187.488 x 127.440 um (core 185.328 x 125.280 um), not the
planned 200 x 135 um. The pair channels of the line store are 12.8 um wide.

2 Supplies of new cells
=======================

The constraint and supply check of the global placement failed first:

::

   checks: FAIL 3464 supply pins are on no supply net

Port buffers and repair buffers added after the grid had no supply
connection. Every stage now runs ``global_connect`` before it writes its
database, and the same check then reads ``17400 supply pins, 0 unconnected``.

3 Scan enable
=============

After the scan swap, ``scan_en`` drove all 777 SE pins unbuffered, with a
slew of 3,357 ps against the limit of 320 ps. The resizer leaves nets under
case analysis alone, so the global placement stage now lifts the case
analysis on ``scan_en`` and ``test_mode`` around ``repair_design`` and sets
it again afterwards. No slew, capacitance or fanout violation is left.

4 Keep-outs
===========

Global placement leaves 379 cell centres inside the 2 um macro halos even
with a hard blockage over each halo. Legalization clears them (0 cells in
keep-outs at placement), so the floorplan check judges the legalized
database.

5 Not checked
=============

Hold at the fast corner, clock tree, routing, IR drop and scan shift timing
were not run. The queue-to-line-store path (151.4 ps of slack, 11 cells) is
the worst inner path.
