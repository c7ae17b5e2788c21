..
   ==========================================================================
   probe_engine_route_11.rst : top placements of the repaired RTL
   ==========================================================================

================================================
Top Run 11: Placements of the Repaired Top RTL
================================================

1 Result
========

The top was synthesized and placed from the repaired RTL on the partitions
of run 6 (``runs/partitions_route_6.rst``), by make, with its stages on
twelve threads. The first three placements found the repair's new logic
on long paths, and each was stopped and the RTL changed. The fourth, of
commit 95d8cb6, placed with +12.6 ps of setup at SS on ideal clocks, and
the run went on to the clock tree. The placement at 6f9d87a also met on
ideal clocks; it is counted among the stopped ones because its intake
path read -196.9 ps on the route estimate.

2 Placements
============

Each placement is judged at SS with ideal clocks, and on the global-route
estimate that the placement stage also reports:

============ ================ ================= ==========================================
RTL          Ideal clocks     Route estimate    Worst path
============ ================ ================= ==========================================
eafb544      -59.4 ps         -392.3 ps         beat_target to event_delayed[4]
6f9d87a      +11.4 ps         -196.9 ps         intake_open to probe_ready
785cd83      -146.5 ps        -309.8 ps         fetch_ready to event_captured[3];
                                                intake_open to probe_ready
95d8cb6      +12.6 ps         -164.3 ps         u_core_sync.sync_out to intake_open
run 10       -12.9 ps         -152.3 ps         (RTL before the repair)
============ ================ ================= ==========================================

The beat-drop event was formed from the bucket input register and the slot
lookup, and then crossed the die to the counters' second event register at
the register block in the north-east corner. Its first placement read::

   -392.3 Startpoint: u_fill.beat_target[3]$_DFF_P_ -> Endpoint: u_counters.event_delayed[4]$_SDFF_PN0_

Commit 6f9d87a registers the drop beside the fill and counts it directly,
which keeps the count at the second edge after the transfer. Its placement
met setup on ideal clocks, and the intake register, which now also took
the TABLE_BASE compare, read -196.9 ps to ``probe_ready`` on the route
estimate. Commit 785cd83 registers the compare by the register block. That
placement put the intake register at the north-east corner (455.8, 285.1
um), beside the compare and the copy's load logic that it fed, and the
probe ready and valid paths crossed the die::

   -249.0 Startpoint: intake_open$_DFF_P_ -> Endpoint: probe_ready (output port clocked by clk)
   -210.1 Startpoint: intake_open$_DFF_P_ -> Endpoint: u_batcher

Commit 95d8cb6 folds ENABLE and the compare into one registered term and
gives the intake register a kept twin for the copy's load logic. The
fourth placement put the intake register at (96.3, 154.4 um), and the
fetch event's first register beside the west pins. The beat-drop register
stays by the counters (454.7, 290.8 um), so its path is the slot lookup
and the die's width::

   -164.3 Startpoint: u_clock_reset.u_core_sync.sync_out$_DFF_P_ -> Endpoint: intake_open$_DFF_P_
   -110.1 Startpoint: u_fill.beat_target[3]$_DFF_P_ -> Endpoint: u_fill.beat_drop_event$_SDFF_PN0_

3 Not run
=========

The clock tree and later stages were still running when this record was
written, and no sign-off run or own check was made on this run.
