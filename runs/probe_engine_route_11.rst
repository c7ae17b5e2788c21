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
the run went on through the clock tree (+12.4 ps of setup at SS, -3.9 ps
of hold at FF before hold repair) into global routing. The placement at 6f9d87a also met on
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

3 Clock tree
============

The tree stage balanced the six taps of the top's trunk within 10.9 ps of
one another at SS. The west-edge tap, which run 10 left 55.8 ps early
behind its limit of 12 delay buffers, took 15 of the 24 now allowed::

   cts: tap west_edge behind 15 delay buffers, its flops at 585.8 ps against 588.2 ps
   cts: top flops clocked at 585.1 ps on average at SS
   cts: u_batcher/clk fed from clknet_delay_west_edge_6 through 2 repeaters and 1 delay buffers, -6.2 ps from its target of 399.5 ps

After the stage's repair the top read, against run 10::

   run 10: setup +11.1 ps SS, hold +1.6 ps FF
   run 11: stage 10_cts       SS setup WNS     12.4 ps  TNS        0.0 ps  hold WNS     15.9 ps  TNS        0.0 ps
   run 11: stage 10_cts       FF setup WNS    203.4 ps  TNS        0.0 ps  hold WNS     -3.9 ps  TNS       -7.1 ps

The hold miss at FF is left to the global-route stage's repair, as in
earlier runs.

4 Global route
==============

The global-route stage was still in its hold repair at the end of this
record. Its clock checks found no port register outside its window and
gave two register clock pins a buffer of their own for slew. On the global
routes, before repair, and after its setup repair::

   stage routed       SS setup WNS   -342.0 ps  TNS    -1411.4 ps  hold WNS   -187.5 ps  TNS   -13363.3 ps
   stage routed       FF setup WNS   -145.0 ps  TNS     -145.0 ps  hold WNS   -191.6 ps  TNS   -13766.5 ps
       final |       0 |     114 |        1 |      0 |     0 |    +0.0% |  -17.789 |    -7671.3 |      -17.8 |      1 | u_batcher/probe_valid
   [INFO RSZ-0046] Found 2698 endpoints with hold violations.

One endpoint was left at -17.8 ps, the batcher's ``probe_valid`` pin,
which the intake register gates. The hold misses of up to 191.6 ps before
repair, at both corners, have not been examined; no earlier record keeps
this stage's figures before repair to compare.

5 Not run
=========

The rest of global routing, detailed routing, the ECO and trim stages,
the GDS, the sign-off run and the own checks were not made on this run.
