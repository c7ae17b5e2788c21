..
   ==========================================================================
   release_4.rst : make signoff from a clean checkout, commit 4961c45
   ==========================================================================

=============================================
Release Run 4: make signoff, Clean, 4961c45
=============================================

1 Result
========

``make -j2 signoff`` ran in a fresh clone of commit 4961c45 (window depth
64 with the four compare copies, the flow of top run 9 with the y-bounded
clock regions) outside the project's folder, from 22:54 to 01:32. It
stopped at the batcher's ECO stage, so neither the batcher nor the top was
signed off and the own checks did not run. ``make -j2 all`` then failed on
the same stage. The run is not a release.

The bank was rebuilt from RTL to GDS and signed off with the figures of
partitions run 4 to the last digit::

   SIGNOFF PASS probe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +92.0 ps at SS, hold +9.0 ps at FF, 80.2 mW, 3,341 synthesized
cells.

2 Batcher
=========

The batcher synthesized to 33,484 cells with the four compare copies, and
its stages read as below at SS. The setup repair at global route, 15 ps
above the SDC, took 81 minutes (23:20 to 00:41), most of it in hold repair
to its 20 ps margin (1,895 hold buffers for 1,930 endpoints), and detailed
routing 46 minutes with no violation.

=================== =========== =========== ========
Stage               Setup WNS   Setup TNS   Cells
=================== =========== =========== ========
placement           +3.6 ps     0           33,484
clock tree          +13.3 ps    0           35,245
global route        -14.5 ps    -419.3 ps   (before repair)
global route        +18.7 ps    0           37,203
routed, extracted   -2.3 ps     -2.3 ps     37,203
=================== =========== =========== ========

The register copies took the window's insertion paths from -38.8 ps (667
endpoints, TNS -6,808 ps, partitions run 4) to one endpoint at -2.3 ps.
The ECO stage's setup repair then crashed at its first threshold swap::

   eco: before SS setup WNS    -2.3 ps TNS      -2.3 ps  SS hold WNS    41.7 ps TNS       0.0 ps  FF hold WNS    15.8 ps TNS       0.0 ps  slew 0  cap 0
   eco: repairing setup
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

The same crash stopped the stage in partitions run 4 with 667 failing
endpoints, so it does not follow from the number of endpoints, as that
record supposed. It comes from the router's callback on a master swap in
a session that has read no global route. The trim stage swaps masters in
sessions without the router, and now takes the batcher's last setup miss
(partitions run 5).

3 What was not run
==================

The top was not built, and no own check ran. ``make all`` wrote no
hand-off. The next release run needs the batcher's ECO path of partitions
run 5 and at least four hours of session left when it starts: this one
needed 2 hours 38 minutes for the two partitions, of which the batcher's
global route and detailed route took 2 hours 7 minutes.
