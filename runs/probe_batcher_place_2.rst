..
   ==========================================================================
   probe_batcher_place_2.rst : batcher at window depth 17, to placement
   ==========================================================================

=========================================
Batcher Run 2: Window Depth 17
=========================================

1 Cause
=======

The batcher's first runs were at the planned ``WINDOW_DEPTH`` of 32, which
gave 24,119 cells after synthesis against an estimate of 19,000. The depth
moves the size most, so the same RTL was synthesized at several depths with
the batcher's own ORFS settings (``VERILOG_TOP_PARAMS``, two threads each).

======= ================
Depth   Cells (synthesis)
======= ================
16      18,795
17      19,018
18      19,466
20      19,756
24      20,622
32      24,119
======= ================

Depth 17 lies nearest the estimate and became the RTL default. The
top-level testbench passes all ten runs at seeds 1 to 3 with it.

2 Result
========

The run used ``make build/probe_batcher/reports/8_place_timing.rpt`` and
``make flow-views`` at four threads. The figures below are at SS with 5%
derates and the locked uncertainties, with ideal clocks.

==================== ============ ============ ============
Figure               Synthesis    Scan swap    Placement
==================== ============ ============ ============
Cells                19,016       19,016       18,675
Utilization          54.8%        59.2%        59.4%
SLVT share           26.8%        not measured 20.5%
Setup WNS            153.8 ps     140.7 ps     15.7 ps
Setup TNS            0 ps         0 ps         0 ps
Hold WNS (ideal)     not timed    not timed    10.9 ps
==================== ============ ============ ============

The derived die is 49.302 x 120.150 um (core 47.142 x 117.990 um). Global
placement ended with no routing overflow (``GPL-0041 Total routing overflow:
0.0000``). The worst path is still the reset fanout:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_directory.slot_zero[20]$_SDFF_PN1_
                                 15.7   slack (MET)

3 Not checked
=============

Clock tree, routing, hold at the fast corner and scan-shift timing were
not run.
