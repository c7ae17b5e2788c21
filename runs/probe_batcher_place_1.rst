..
   ==========================================================================
   probe_batcher_place_1.rst : batcher, first synthesis to placement
   ==========================================================================

=========================================
Batcher Run 1: Synthesis to Placement
=========================================

1 Result
========

The batcher RTL was synthesized with the bank's settings and taken to a
legal placement. Setup closes after repair with 1.0 ps to spare. The
corner, derates and uncertainties are those of the bank run.

==================== ================= ============== =================
Figure               Synthesis         Global place   Placement
==================== ================= ============== =================
Cells                24,117            23,809         23,809
Cell area            3,242.4 um2       3,567.2 um2    3,567.4 um2
Utilization          54.8%             59.6%          59.6%
SLVT share           25.7%             not measured   18.9%
Setup WNS            134.8 ps          -196.6 ps      1.0 ps
Setup TNS            0 ps              -13,626.9 ps   0 ps
Hold WNS (ideal)     not timed         not timed      10.9 ps
==================== ================= ============== =================

The first synthesis of the batcher gave 28,140 cells. The RTL changed
while the flow was brought up, and the run above is at 24,119 cells after
synthesis (plan 19,000). The die derived at 55% is 54.162 x 132.300 um
(core 52.002 x 130.140 um). Scan swapping adds 8% of cell area.

2 Release path
==============

An earlier revision took ``release_slot`` straight into the slot reference
counts:

::

   Startpoint: release_slot[4] (input port clocked by clk)
   Endpoint: u_directory.slot_count[74]$_SDFFE_PN0P_
   ...                                2.0   slack (MET)

That path had ten cells behind the 500 ps outside budget of a registered
port. The release inputs are now registered in the directory, and the path
is gone from the report.

3 Remaining critical paths
==========================

The worst paths left are listed below.

=================================================== ======== ====== ============
Path                                                Slack    Cells  Cause
=================================================== ======== ====== ============
``rst_n`` to ``u_directory.slot_count``             1.0 ps   tree   reset fanout
``u_directory.released`` to ``u_window.aged``       14.7 ps  16     drain stall
=================================================== ======== ====== ============

The reset reaches about 4,000 flops through a buffer tree within the 382 ps
left after the outside budget. The drain decision fans out to every window
entry (fanouts of 22 and 28) after eight cells of directory logic.

4 Not checked
=============

Hold at the fast corner, clock tree, routing, IR drop and scan shift timing
were not run.
