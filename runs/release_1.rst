..
   ==========================================================================
   release_1.rst : make signoff from a clean checkout
   ==========================================================================

=====================================
Release Run 1: make signoff, Clean
=====================================

``make -j2 signoff`` ran in a fresh clone with an empty build folder. It
started at commit db6297c; before its top reached the ECO stage the clone
was brought to commit b9207b5, whose changes since db6297c are only in the
ECO stage script and the top's ECO settings, which no earlier stage reads.
It ran for 194 minutes.

Both partitions were rebuilt from RTL to GDS and signed off::

   SIGNOFF PASS probe_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS probe_batcher: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the figures of their third routed runs (bank setup +87.2 ps, hold
+14.7 ps, 80.0 mW; batcher setup +21.0 ps, hold +17.9 ps, 25.6 mW). The
top was rebuilt to its detailed route with the same stage figures as run 3
(``runs/probe_engine_route_3.rst``), and its ECO stage printed the same
lines, ending as run 3 did::

   eco: round 3, 1 violations after detailed route
   Error: eco.tcl, 595 eco: the router left 1 violations, database written to build/probe_engine/13_eco_failed.odb
   make: *** [flow/flow.mk:114: build/probe_engine/13_eco.odb] Error 1

So ``make signoff`` stops at the top's ECO stage: the top's fill, GDS,
signoff run and the own checks after it were not reached in this run.
The top's figures in the README come from run 3 in the working build,
which went on from the same database by hand.
