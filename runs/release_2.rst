..
   ==========================================================================
   release_2.rst : make signoff from a clean checkout, commit cab42e1
   ==========================================================================

=========================================
Release Run 2: make signoff, Clean, cab42e1
=========================================

``make -j2 signoff`` and then ``make -j2 all`` ran in a fresh clone of
commit cab42e1 (the flow of top run 6, ``runs/probe_engine_route_6.rst``)
with an empty build folder, on a clone outside the project's folder, so
sign-off's lock check had no lock to compare and read not applicable. The
clone was not touched while it ran. ``make signoff`` took 203 minutes
(07:05 to 10:28) and ``make all`` one more minute.

Every level was rebuilt from RTL to GDS by ``make``, the top from
synthesis, with its ECO stage. The verdicts::

   SIGNOFF PASS probe_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS probe_batcher: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN probe_engine (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's figures equal run 6's to the last digit: setup +2.2 ps at SS,
hold +2.2 ps at FF, port skew 34.4 ps, clock-pin slew 43.0 ps, IR drop
1.80%, 434.0 mW, 0 DRC markers, 29,686 placed cells. The partitions'
figures equal those of their third routed runs (bank setup +87.2 ps, hold
+14.7 ps, 80.0 mW, IR 0.74%; batcher setup +21.0 ps, hold +17.9 ps,
25.6 mW, IR 0.69%). Run 6 had been made stage by stage by hand from run
5's scan database; this run shows that ``make`` rebuilds it from the
committed files.

The own checks after the sign-off runs::

   checks: exit 2          flat timing func SS -80.7 ps; clock skew 200.4 ps
   checks-fails: exit 0
   vt-share: exit 0
   sim-latency: exit 0
   xcheck: exit 0
   xcheck-fails: exit 0
   signoff: FAIL

``make signoff`` therefore ended with exit 2, as it must while the top is
OPEN and two own checks fail. ``make all`` then wrote the hand-off folder
of every level (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of
both modes) with exit 0.

Commit cab42e1 predates the finding of top run 7
(``runs/probe_engine_route_7.rst``): its partition models carry no wire
parasitics. Its figures are superseded by run 7's; this run stands as the
proof that the make targets run end to end from a clean checkout.
