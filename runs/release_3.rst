..
   ==========================================================================
   release_3.rst : make signoff from a clean checkout, commit 794a7d5
   ==========================================================================

===========================================
Release Run 3: make signoff, Clean, 794a7d5
===========================================

``make -j2 signoff`` and then ``make -j2 all`` ran in a fresh clone of
commit 794a7d5 (the flow of top run 8, ``runs/probe_engine_route_8.rst``)
with an empty build folder, on a clone outside the project's folder, so
sign-off's lock check had no lock to compare and read not applicable. The
clone was not touched while it ran. ``make signoff`` took 218 minutes
(13:11 to 16:48), 80 of them in the top's sign-off run (15:19 to 16:39),
and ``make all`` two more minutes.

Every level was rebuilt from RTL to GDS by ``make``, the top from
synthesis, with its ECO and threshold trim stages. The verdicts::

   SIGNOFF PASS probe_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS probe_batcher: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS probe_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's stages read as run 8's to the last digit: after the ECO stage
SS setup +16.0 ps and FF hold -7.7 ps on the stage's own figures, and the
trim stage changed ``_19275_`` from AND2x2 SLVT to LVT for hold +0.2 ps
and setup +2.3 ps, in about a minute. The top's sign-off figures equal run 8's: setup +2.3 ps at SS
and hold +0.15 ps at FF on ``fetch_ready`` into the batcher, port skew
27.4 ps, clock-pin slew 51.5 ps at TT, IR drop VDD 1.80% and VSS 1.78%,
434.2 mW, 0 DRC markers in the 258 judged rules (on 310 of 1,550 windows),
436,269 um of wire. The partitions' figures equal those of their third
routed runs, as in release run 2. Run 8 had been made stage by stage from
run 7's routed database; this run shows that ``make`` rebuilds the signed
off top from the committed files.

The own checks after the sign-off runs::

   checks: exit 2          flat timing func SS -40.2 ps; clock tree skew 152.7 ps, slew 135.0 ps
   checks-fails: exit 0
   vt-share: exit 0
   sim-latency: exit 0
   xcheck: exit 0
   xcheck-fails: exit 0
   signoff: FAIL

``make signoff`` therefore ended with exit 2: every verdict is SIGNOFF
PASS, and two own checks fail, flat timing and the clock tree across the
levels, with the figures of ``signoff/pending``. The scan shift
simulation passed through every chain of every level, the channels are
at most 10.842 um, and SLVT is within 28% at every level.

``make all`` then wrote the hand-off folder of every level (GDS, LEF,
Liberty and SPEF of each corner, netlist, SDC of both modes) with exit 0.
