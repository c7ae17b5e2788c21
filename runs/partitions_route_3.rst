..
   ==========================================================================
   partitions_route_3.rst : bank and batcher, signed off
   ==========================================================================

=============================================
Partitions Run 3: Batcher Grid and ECO Stage
=============================================

1 Result
========

Both partitions were rebuilt from their floorplans with
``make build/LEVEL/final.gds`` and their views at four threads, through
the new ECO stage, and judged by ``make build/signoff/LEVEL/report.json``
(``signoff run signoff/LEVEL.toml -j 4 --record --out build/signoff/LEVEL``).
Both pass::

   SIGNOFF PASS probe_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS probe_batcher: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The runs wrote their figures to ``runs/signoff.csv``.

2 Changes
=========

The batcher's IR drop of run 2 (1.14% at the probe-buffer register files,
against the partition's 1%) came from the M5 straps, which carry the
macros' current from the M6 straps to their M4 rails. The M6 straps, the
signoff command's feed points in a partition, now stand at 5.4 um in place
of 10.8 um, which halves the longest M5 run. The drop fell to 0.69%.

The ECO stage (``flow/common/eco.tcl``) now runs between detailed route and
fill. It found no miss at either level and wrote the routed databases back
unchanged::

   eco: before SS setup WNS    93.7 ps TNS       0.0 ps  SS hold WNS    18.8 ps TNS       0.0 ps  FF hold WNS     8.8 ps TNS       0.0 ps  slew 0  cap 0
   eco: no violation on 12_route, database written unchanged
   eco: before SS setup WNS    19.2 ps TNS       0.0 ps  SS hold WNS    42.5 ps TNS       0.0 ps  FF hold WNS    18.7 ps TNS       0.0 ps  slew 0  cap 0
   eco: no violation on 12_route, database written unchanged

The bank's stages gave the figures of its run 2 to the tenth of a ps, so
the flow repeats at a fixed thread count.

3 Figures
=========

The table below gives the sign-off figures of both partitions.

========================= ======================= ======================
Figure                    Bank                    Batcher
========================= ======================= ======================
Setup WNS, SS / TT / FF   87.2 / 145.5 / 178.2 ps 21.0 / 84.6 / 112.4 ps
Hold WNS, SS / TT / FF    24.5 / 21.4 / 14.7 ps   41.0 / 27.7 / 17.9 ps
Clock skew / latency      62.3 / 200.6 ps         15.2 / 168.7 ps
Clock-pin slew            39.6 ps                 18.2 ps
Port skew                 39.9 ps                 8.0 ps
IR drop                   0.74%                   0.69%
Power (workload)          80.0 mW                 25.6 mW
Placed cells              7,167                   21,492
Cell area                 845.3 um2               3077.1 um2
Utilization               54.9%                   64.6%
Router violations, DRC    0, 0                    0, 0
SLVT share (vt_share.tcl) 10.5%                   17.9%
========================= ======================= ======================

The scan shift simulation (``tests/scan``) passed on both final netlists:
chains of 389 and 390 flops in the bank and 1,686 and 1,686 in the batcher,
512 pattern bits each with none wrong.
