..
   ==========================================================================
   probe_engine_route_5.rst : top, reset register, feed chains, early fixes
   ==========================================================================

=================================================================
Top Run 5: Batcher Reset Register, Feed Chains, Fixes Before Route
=================================================================

1 Causes and changes
====================

Run 4 (``runs/probe_engine_route_4.rst``) left its ECO stage with 172
router markers and the misses of its pending rows. Each change below
answers a figure of that run, read in its reports or in a session on its
databases.

Distributed reset into the batcher. Flat timing read -83.1 ps at SS from
``core_reset_n`` into the batcher's directory: the path took 664 ps in the
top's reset tree before it reached ``u_batcher/rst_n``. The batcher's
``rst_n`` now has a register of its own (``batcher_reset_n``, with
``keep``), which takes the same input as ``core_reset_n`` and is held
beside the pin during global placement. This is the second RTL change
after the freeze (specification, section 11). The top's testbench,
coverage and mutants (``make function-probe_engine``) and the four-state
check (``make xcheck xcheck-fails``) pass on it.

Partition clock feeds. A session on run 4's routed database showed that
the batcher's and bank 1's feed buffers hung on ``clknet_delay_spine_west_1``,
the net of a BUFx8 delay buffer ahead of the spine's west tap, with 200 um
and 108 um of wire: 70 fF on that buffer, 123 ps of slew at its output,
254.5 ps at the batcher's feed and the tap's flops about 40 ps late, which
is the port-skew miss of ``u_beat_tracker.fetch_captured`` (63.6 ps). Each
feed buffer now stands at its pin, and a chain of BUFx12 repeaters, the
first beside the tree net's driver and then one every 50 um along an
L-shaped path clear of the blocks, leads to it.

Port buffers. The electrical check found 66 probe and fetch ports with no
port buffer; the placement script had kept them off on purpose. In run 4,
``fetch_request`` had 316 ps of setup and 92 ps of hold slack at the top, so
every port now gets a buffer.

Configuration registers. They now stand 10.8 um, not 3 um, outside the
batcher's north edge, so that the strip along the edge is left to the
pins' wires and buffers, where run 4's ECO markers clustered.

Fixes before routing. The ECO stage's clock and input fixes (early port
registers, register clock pins over 58 ps of slew, partition inputs over
320 ps) now also run ahead of global route, on placement parasitics, and
the partition hold guard (30 ps) applies at global route as well, so that
the buffers that they call for are routed with the rest. Made after global
route with an incremental route around them, the repair that followed
stopped on EST-0104 (inconsistent parasitics state), and the resizer's
``insert_buffer`` stopped on a floating-point exception in the legalizer:
the fixes therefore stand before global route, and the stage makes the
buffers in the database and legalizes them after.

ECO stage. Should its reroute still leave markers after four rounds, the
top's settings (``eco_on_markers unrepaired``) let the routed database go
on unchanged, and the stage writes so in its log and in
``reports/13_eco_status.txt``. This run did not need it.

2 Result
========

Rebuilt from synthesis at eight threads, flow of commit cbc8f20:

========================== ==================================================
Stage                      Figures (flow's own)
========================== ==================================================
Placement                  setup -74.3 ps SS (ideal clocks, ``core_reset_n``
                           to ``u_config.cfg_flush``), 80 cells held beside
                           the batcher, 21,520 cells
After the tree             SS setup +10.2 ps, hold +27.8 ps; FF hold
                           +11.4 ps (``reg_clk`` paths excluded), 25,052
                           cells; feeds within 16.2 ps of their targets
FF session                 ``reg_clk`` paths hold -65.4 ps to +20.0 ps,
                           25,682 cells
Before global route        2 early port registers, 17 partition inputs
                           over 320 ps and 1 clock pin over 58 ps, on
                           placement parasitics: 19 buffers
After global route         SS setup -145.8 ps (TNS -181.9 ps), hold SS
                           +27.9 ps, FF +13.5 ps, 0 overflow, 28,467 cells
Detailed route             0 violations, 28,467 cells
ECO stage                  before: SS setup -59.2 ps (2 endpoints), FF hold
                           +2.8 ps with the guards, 42 slew pins, 59 early
                           port registers, 16 partition inputs over 320 ps,
                           1 clock pin; 70 cells added; 0 router markers
                           after round 1; after: SS setup -10.6 ps (1
                           endpoint), FF hold -0.7 ps with the guards, 15
                           slew pins, no clock or input miss; 28,537 cells
========================== ==================================================

Without the batcher's reset on the top's tree, the worst path at global
route became ``core_reset_n`` into ``u_beat_tracker.owed_count`` in the west
region (-67.4 ps in a session of its own on the stage's database, from a
register clocked 100 ps after the west region's flops), and, before the
ECO stage, ``u_config.cfg_flush`` into ``u_registers.axi_rdata[1]``
(-58.1 ps). ``cfg_flush`` drives the batcher's pin and the flush status that
the register block reads back, and the placement held it beside the
batcher. The ECO stage's setup repair brought it to -52.6 ps, and the
reroute's wires to -10.6 ps.

3 Signoff run
=============

The whole run, through the Makefile's rule (``signoff run
signoff/probe_engine.toml -j 5 --record``), after both partitions were run
again in full on their unchanged databases (SIGNOFF PASS each, 27 passed,
figures unchanged)::

   SIGNOFF FAIL probe_engine (not signed off): 26 passed; failed: clocks;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt,
   faults, record

It took 72 minutes, 4,344 s of it in DRC. ``clocks`` failed only because
its pending row had nothing left to cover: port skew and register clock-pin
slew pass at every corner, and the row is removed. Passed, among the 26:
DRC (258 rules, 0 markers; the first DRC run on the top since run 3's
partial one), LVS, routing, IR drop (VDD 1.80%, 12.6 mV at bank 0; VSS
1.88%, 13.2 mV), power (433.4 mW at TT on the workload), equivalence,
gate-level simulation, crossings, bench, coverage, mutants and levels.

Still open:

============= ==================================================================
Check         Figure
============= ==================================================================
slack         setup -22.2 ps SS, ``fetch_ready`` to
              ``u_counters.event_captured[3]`` (1 endpoint); hold -0.7 ps FF
              on the scan path ``u_fill.fill_data_west[160]`` to
              ``u_fill.beat_data[150]`` (1 endpoint), in both modes
electrical    15 pins over 320 ps at SS, worst ``eco_input_buf_7/A`` 529.5
              ps: the ECO stage's buffers beside bank 2's ``fill_data``
              pins, at the ends of long nets; ``port_buffers`` passes
============= ==================================================================

The ECO stage read hold at +2.8 ps before its repair, so it repaired setup
and slew alone, and the reroute took 3.5 ps. Its design repair timed the
changed nets on Steiner estimates, and the routed wires to the new input
buffers came out longer.

4 Own checks
============

On the routed netlists of this run, with the sign-off run's parasitics
(``make -k flat-timing clock-tree scan-shift channels vt-share
CHECKS_SOURCE=routed``):

=================== ========== ========== ========== ==========
Check               SS         TT         FF         Result
=================== ========== ========== ========== ==========
func setup          -68.8 ps   +18.7 ps   +61.2 ps   fail
func hold           +11.9 ps   +4.3 ps    -0.8 ps    fail
clock skew, levels  204.2 ps   156.2 ps   131.0 ps   fail (45 ps)
clock slew          134.9 ps   128.1 ps   128.5 ps   fail (60 ps)
=================== ========== ========== ========== ==========

Flat setup now misses on the ``probe_valid`` and ``fetch_ready`` ports into
the batcher and ``u_counters``, which the batcher's view times 40 to 70 ps
more kindly; the distributed reset into the batcher (-83.1 ps in run 4) is
closed. The partition feeds' slew is closed: the worst clock slew is now
inside a bank, at the input of a macro clock buffer
(``u_bank2/clkbuf_macro_3243_clk/A``), which the bank's own sign-off, at
register clock pins, does not limit. The partitions' flops are clocked 78
to 93 ps after the top's mean at SS, so the view's insertion delay, which
the feeds aim at, reads short. The scan shift simulation passes through
every chain of every level, the plain channels are at most 10.842 um, and
SLVT is 0.6% of the top's 28,537 cells.

5 Release run
=============

``make -j2 signoff`` ran in a fresh clone (``runs/release_1.rst`` for the
first). It started at commit d3ac3bb; before its top reached global route
the clone was brought to cbc8f20, whose change is in the global-route
stage. Both partitions were rebuilt from RTL and gave SIGNOFF PASS (26
passed; the lock is not applicable in a clone outside the project's
folder). The top was rebuilt to GDS, and its global-route and ECO stages
printed the same lines as this run. Its sign-off run was then killed by
the kernel for want of memory (19 GB, beside this run's sign-off and a
trial's detailed route), and its own checks, begun on an incomplete
sign-off folder, started to rebuild stages because the pull had made flow
files newer than the build; the run was stopped there. ``make signoff``
therefore reproduced this run to GDS from a clean checkout, but no clean
run has yet given the top's verdict.

6 Next run
==========

Run 6 (``runs/probe_engine_route_6.rst``) starts from this run's scan
database with the changes that these figures called for: placement keeps
``cfg_flush`` free, and the ECO stage keeps 20% of slew in hand and
repairs hold after any repair.
