..
   ==========================================================================
   integration.rst : notes for the chip integrator and host software
   ==========================================================================

==========================================
Probe Engine Integration Notes
==========================================

The probe engine is delivered as one hard macro, ``probe_engine``, and the
controller carries one engine. It contains the hardened batcher
(``u_batcher``), four copies of the hardened bank (``u_bank0`` to
``u_bank3``), the crossbar, the reorder buffer and the AXI4-Lite register
block, with 50 SRAM macros, and runs at 1.1 GHz (909 ps) in ASAP7. The
ports and registers are specified in the Probe Engine Interface. The
hand-off of every level (``make handoff``) holds its GDS, LEF abstract,
netlist, Liberty models and SPEF at SS, TT and FF, and the SDC of both
modes.

Every level reads SIGNOFF PASS. The figures below name the run that made
them, top run ``probe_engine_route_15`` or partitions run
``partitions_route_6`` (bank) or ``partitions_route_7`` (batcher), and
section 8 lists what failed or was not run.

1 Outline, orientation and pins
===============================

The outline is 493.938 x 302.940 um (aspect 1.63, long axis west to east),
with the core inset 1.08 um on every side. It was fixed at RTL freeze and is
a goal of the top's sign-off (149,600 to 149,670 um2), which top run
``probe_engine_route_15`` met at 149,634 um2. The batcher stands in the west
column, the banks in two rows about the crossbar spine (banks 0 and 1 at R0
in the north row, 2 and 3 at MX in the south row), and the reorder buffer's
eight register files in the east column.

The engine is built for placement at R0, with the flash-side fabric to the
west, the host DMA to the east, and the register bus and the chip's clock
controller to the north. Its floorplan and pin edges follow that data flow,
and no other orientation has been considered. The south edge has no pins.
No keep-out around the outline has been derived.

The signal pins are listed below by edge, with their spans as placed in top
run ``probe_engine_route_15``. Every pin is 0.204 um deep and 0.024 um wide
on the outline. West and east pins are on M4, north pins on M5. The probe
and fetch pins each face the batcher pin of the same name, and every other
group is spread at a pitch of 0.192 um.

====== ============================================= ===== ====================== =====
Edge   Ports                                         Pins  Span (um)              Layer
====== ============================================= ===== ====================== =====
West   ``clk``, ``rst_n``, ``reg_rst_n``,            29    y 46.62 to 52.00       M4
       ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
West   ``probe_*``                                   98    y 112.91 to 187.40     M4
West   ``fetch_*``                                   66    y 194.70 to 238.38     M4
West   ``bucket_*``                                  263   y 250.96 to 301.26     M4
East   ``result_*``                                  98    y 142.14 to 160.76     M4
North  ``reg_phase``                                 1     x 462.97               M5
North  ``axi_*``                                     106   x 463.16 to 483.32     M5
====== ============================================= ===== ====================== =====

``VDD`` and ``VSS`` are the M9 straps (section 2), which run the full height
of the outline.

The top's SDC budgets each port group with the outside delays below. Each
delay counts from the clock arrival at the top's register nearest the mean
register arrival (section 4), the minimum is 0 ps throughout, every input is
driven by a BUFx4_ASAP7_75t_L, and every output carries 4 fF, the result
outputs 10 fF.

================ =========== ================ ===============================================
Mode             Clock       Outside max (ps) Ports
================ =========== ================ ===============================================
``func``         ``clk``     380              ``probe_*``, ``fetch_*``, ``bucket_*``
``func``         ``clk``     480              ``result_*``
``func``         ``reg_clk`` 900              ``axi_*``
``func``         ``clk``     450              ``reg_phase`` (input)
``func``         ``clk``     100              ``scan_en``, ``test_mode``, ``scan_in``,
                                              ``scan_out``
``scan_shift``   ``clk``     2,000            Every timed port
================ =========== ================ ===============================================

``rst_n`` and ``reg_rst_n`` carry no port budget. Their wire to the first
synchronizer stage is bounded to 909 ps in both modes and has no hold check.

2 Routing layers
================

The top routes signals on M1 to M7 and the partitions on M1 to M6, as the
locked limits of each level require. M8 and M9 carry power alone. The
partitions bring their supplies out as M6 straps, 0.288 um wide at a pitch
of 10.8 um in the bank and 5.4 um in the batcher, and the top's M7 mesh
crosses them.

The top's power grid is listed below, from its flow settings. VDD and VSS
straps alternate on every layer, half a pitch apart.

====== ============= ================================================ ========== ===============
Layer  Direction     Use                                              Width (um) Pitch, net (um)
====== ============= ================================================ ========== ===============
M1, M2 along rows    Rails of the top's own rows                      0.018      row
M5     vertical      Straps over the top's own rows                   0.12       5.4
M5     vertical      Straps over the reorder-buffer register files    0.12       1.08
M6     horizontal    Straps over the top's own rows                   0.288      5.4
M7     vertical      Mesh over the whole die, to the partitions' M6   0.544      5.4
M8     horizontal    Mesh over the whole die                          1.6        5.4
M9     vertical      Mesh over the whole die, and the supply pins     1.6        21.6
====== ============= ================================================ ========== ===============

The 23 M9 straps of each net have their centres at x 5.08 + 21.6k um (VSS)
and 15.88 + 21.6k um (VDD), for k from 0 to 22. The M7 and M8 straps also
reach the outline.

The chip can route nothing over the engine. Each level's abstract is
written with every layer that holds a shape blocked over the whole outline,
and the top holds shapes on all nine layers, so its abstract blocks M1 to
M9. The chip reaches the engine's signals at the pins of section 1 and its
supply only through the bumps of section 3.

3 Bumps and IR drop
===================

The engine is fed from bumps standing directly on its M9 straps, and the
chip must provide this plan or a denser one, because the sign-off IR drop
was computed with it. Each bump is a 16 um pad that feeds its strap at three
points, at its centre and 6 um above and below it, which gives 252 feed
points a rail. VDD bumps stand on every second VDD strap and VSS bumps on
the VSS strap 10.8 um east of each, with the VSS rows half a pitch higher.
The last VDD column has no VSS strap east of it, so its VSS bumps stand on
the strap 10.8 um west. The feed points are printed from the top's power
grid by ``scripts/power_sources.tcl``.

The bump centres are listed below, in um from the engine's origin.

==== ========================================= ================================ =====
Rail Columns (x)                               Rows (y)                         Bumps
==== ========================================= ================================ =====
VDD  15.88 to 491.08, every 43.2 (12)          8.0 to 267.2, every 43.2 (7)     84
VSS  26.68 to 458.68, every 43.2 (11), and     29.6 to 288.8, every 43.2 (7)    84
     480.28
==== ========================================= ================================ =====

Adjacent VDD and VSS bumps are 24.1 um apart, centre to centre.

The specification's limit of 3% a rail is shared between the levels,
because their drops add. The top's own grid has 2% and each partition 1%.
The sign-off figures below are static drops with ideal supplies, at the
bump feed points for the top and at the M6 supply pins for a partition,
under activity from the testbench.

================= ======= ========================= ======= ======================
Level             Limit   VDD                       VSS     Run
================= ======= ========================= ======= ======================
``probe_engine``  2%      1.81% (12.7 mV)           1.79%   probe_engine_route_15
``probe_bank``    1%      0.74%                     0.74%   partitions_route_6
``probe_batcher`` 1%      0.64%                     0.68%   partitions_route_7
================= ======= ========================= ======= ======================

The top's worst VDD drop lies over ``u_bank0`` at (160.4, 230.4) um and its
worst VSS drop (12.5 mV) over ``u_bank3`` at (358.7, 72.9) um. Adding each
partition's worst drop to the top's gives at most 2.55% (VDD) and 2.53%
(VSS) at a bank and 2.45% and 2.47% at the batcher, within 3%.

The engine draws 443.0 mW at TT in the workload run (top run
``probe_engine_route_15``), with each bank at 80.4 mW and the batcher at
31.0 mW of their own runs (partitions runs ``partitions_route_6`` and
``partitions_route_7``). These
power and IR-drop figures are estimates. The SRAM and register-file models
are typical-only, so their power is taken as 4 mW for each 256x128 macro and
2 mW for each two-port macro, and the activity comes from a simulation
without cell delays, which leaves glitch power out.

4 Clock entry
=============

``clk`` enters on the west edge at y 52.00 um (M4), below the batcher and
beside the reset and scan pins. It is the 909 ps core clock, timed with
27 ps of setup and 8 ps of hold uncertainty and driven, like every input,
by a BUFx4_ASAP7_75t_L. A trunk of BUFx16f buffers runs from a root buffer
beside the pin up the channel beside the batcher to the middle of the
spine, and from there west and east along it. Each region of the top's
flops has a tap on the trunk, and the partitions' clock pins are fed by
repeater chains from the tree. ``reg_clk`` is ``clk`` through the register
clock gate (ICGx1_ASAP7_75t_R), enabled by ``reg_phase`` or ``test_mode``,
and is defined as ``clk`` divided by two at the gate's output.

The clock latency from the ``clk`` pin in top run ``probe_engine_route_15``
is given below in ps. The mean register latency is sign-off's figure for
the top's own registers, midway between early and late arrival with the
derates, and the port budgets of section 1 count from the register nearest
it. The other columns are the late arrivals at every flop and macro clock
pin of each level, measured on the flat routed netlists by the clock-tree
check (``scripts/clock_tree.tcl``), as minimum, mean and maximum for the
top's own sinks and as means for the partitions.

====== ============ ============== ===================== ======= ==============
Corner Mean, clk    Mean, reg_clk  Top's own sinks       Batcher Banks
====== ============ ============== ===================== ======= ==============
SS     528.2        517.1          513.0 / 563.0 / 610.4 611.8   575.8 to 583.7
TT     413.0        405.7          402.4 / 440.3 / 493.1 464.3   452.6 to 460.2
FF     345.7        340.6          337.2 / 368.6 / 422.4 379.2   380.5 to 387.7
====== ============ ============== ===================== ======= ==============

Sign-off found every one of the 505 port registers of ``clk`` within
37.2 ps of the mean arrival at SS (limit 45.5 ps), and every one of the 85
port registers of ``reg_clk`` within 1.4 ps. The tree across both levels
misses the clock-tree check's limits: 123.4 ps of skew at SS against
45 ps, and 96 clock pins over 60 ps of slew at SS (section 8).

The chip's clock controller drives ``reg_phase`` high in every other
``clk`` cycle, in the cycle that ends with the rising edge of its own
divided clock, and the AXI master must run on that divided clock.
``reg_phase`` enters on the north edge at x 462.97 um and is a timed input
on ``clk``, with an outside delay of 450 ps (half a period) from the mean
register arrival. It must never stay high or low for two cycles in
functional mode. It must also keep toggling while ``reg_rst_n`` is low,
because the register reset is synchronized on ``reg_clk``. In scan shift
``test_mode`` holds the gate open, so ``reg_clk`` equals ``clk``.

5 Resets
========

``rst_n`` resets the core and ``reg_rst_n`` the registers. Both are
asynchronous, active low, and enter a two-flop synchronizer on their own
clock followed by one distribution register. The synchronizer passes the
falling edge as well as the rising one, so the clocks must run while a
reset is low. The minimum lengths, from the Probe Engine Specification,
section 4.2, are listed below.

======================== ============ ================================ ========
Reset                    Synchronizer Minimum low                      Time
======================== ============ ================================ ========
``rst_n``                ``clk``      4 ``clk`` cycles                 3.64 ns
``reg_rst_n``            ``reg_clk``  4 ``reg_clk`` cycles (8 ``clk``) 7.27 ns
Full reset (both)        both         8 ``clk`` cycles, overlapping    7.27 ns
======================== ============ ================================ ========

Two cycles cover the synchronizer, one the distribution register and one
cycle of asserted synchronous reset clears every flop, including every
pipeline and handshake register. Power-on must be a full reset, because the
core and register flops start unknown.

Every ready and valid output behind a domain in reset is low from the third
edge of the domain's clock after the reset pin falls until the third edge
after it rises. The first transfer can take place at the fourth edge after
the pin rises, and at the fifth for ``probe_ready``, which also needs
ENABLE.

``rst_n`` alone drops the probes in flight and makes the directory forget
every resident bucket, and CONTROL, TABLE_BITS and TABLE_BASE keep their
values. The fabric must still complete every fetch that it accepted, and the
engine drops those beats. While beats are owed no fetch is offered, and the first fetch after
the reset follows the dispatch of a probe taken after it. ``reg_rst_n``
alone returns CONTROL, TABLE_BITS and TABLE_BASE to their reset values,
which disables the engine. In a full reset the engine forgets the beats it
is owed, so the fabric must be reset with it.

6 Scan
======

``scan_en`` selects shift, and ``test_mode`` holds the register clock gate
open, so ``reg_clk`` equals ``clk`` during scan. The shift clock is 200 MHz
(5 ns). Every flip-flop of every level is a scan flip-flop with an inverted
output (SDFH), so a chain inverts when its length is odd. Each level
stitches two chains of its own after placement, ordered by location, and
the top's ports reach the partitions' chains directly. Because the order
follows placement, test patterns must be made from the netlist of the same
run.

The chains at the top are listed below. The lengths come from the scan
shift simulation (``tests/scan``) on the routed netlists of top run
``probe_engine_route_15`` and partitions runs ``partitions_route_6`` and
``partitions_route_7``, and
agree with the stitch stage's own count in the logs of those runs.

========== ============================ ============= ========
Chain      Passes                       Flops         Inverts
========== ============================ ============= ========
0, 1       Top's own registers          2,410         no
2, 3       ``u_batcher`` chains 0, 1    2,730, 2,731  no, yes
4, 5       ``u_bank0`` chains 0, 1      389, 390      yes, no
6, 7       ``u_bank1`` chains 0, 1      389, 390      yes, no
8, 9       ``u_bank2`` chains 0, 1      389, 390      yes, no
10, 11     ``u_bank3`` chains 0, 1      389, 390      yes, no
========== ============================ ============= ========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The top holds 13,397
scan flops in its 12 chains, the batcher 5,461 in two and each bank 779 in
two. The longest chain holds 2,731 flops, so one load takes 13.66 us. The
simulation passed 512 pseudo-random bits through every chain of every
level. Flat timing of the shift mode met setup at SS (+265.4 ps) and hold
at FF (+5.3 ps) (top run ``probe_engine_route_15``).

7 Partition budgets
===================

Each partition is closed to its own SDC, whose input and output delays give
the outside share of every port path. Every delay counts from the clock
arrival at the partition's register nearest its mean register arrival, the
clock is 909 ps with 27 ps of setup and 8 ps of hold uncertainty, and the
inside share is what the outside leaves of 882 ps. Every input is driven
by a BUFx4_ASAP7_75t_L (left out when the timing models are written), and
every output carries 5 fF. In scan shift both partitions take 2,500 ps
outside at every port, half of the 5 ns period.

The budgets of ``probe_bank`` in the functional mode are listed below, and
the bank of release run ``release_6`` was closed to them. The fill, reset
and scan groups take more than 500 ps outside because the top's side of
those paths, from the west pins and the spine, is longer than 500 ps (the
table at the end of this section). The result and release outputs are held
50 ps past the reference because the check below gives the top's side no
credit for the bank's clock-to-output, and so reads its hold below 0 ps.

================= ============================ === =========== ====== ====== ==================
Group             Ports                        Dir Outside max Min    Inside Load or driver
================= ============================ === =========== ====== ====== ==================
``bank_inputs``   ``disp_*``, ``scan_en``,     in  500 ps      0 ps   382 ps BUFx4_ASAP7_75t_L
                  ``test_mode``
``reset_input``   ``rst_n``                    in  560 ps      0 ps   322 ps BUFx4_ASAP7_75t_L
``fill_inputs``   ``fill_*``                   in  650 ps      0 ps   232 ps BUFx4_ASAP7_75t_L
``scan_inputs``   ``scan_in``                  in  700 ps      0 ps   182 ps BUFx4_ASAP7_75t_L
``bank_outputs``  ``result_*``, ``release_*``  out 500 ps      -50 ps 382 ps 5 fF
``scan_outputs``  ``scan_out``                 out 650 ps      0 ps   232 ps 5 fF
================= ============================ === =========== ====== ====== ==================

The budgets of ``probe_batcher`` in the functional mode are listed below.
The west groups give the top's side 380 ps, its own port budget, and 30 ps
for the port buffer and the channel wire, as for pins that face the top's
west ports. The probe pins face them; the fetch pins face the registers of
the top's fetch output buffer, which need less. The top holds its nets from the
probe ports to the probe pins with dont_touch, so no top stage pads their
hold, and where the top's clock reaches the batcher's flops differs from
build to build; the batcher therefore meets hold for a probe word that
arrives up to 40 ps before its reference (``probe_inputs``). Its
registered outputs are held 50 ps past the reference, as the bank's are,
because the check below gives the top's side no credit for the batcher's
clock-to-output.

================= ==================================== === =========== ====== ====== ==================
Group             Ports                                Dir Outside max Min    Inside Load or driver
================= ==================================== === =========== ====== ====== ==================
``west_inputs``   ``probe_valid``, ``probe_key``,      in  410 ps      0 ps   472 ps BUFx4_ASAP7_75t_L
                  ``probe_row_id``, ``fetch_ready``
``probe_inputs``  ``probe_valid``, ``probe_key``,      in              -40 ps
                  ``probe_row_id``
``west_outputs``  ``probe_ready``, ``fetch_valid``,    out 410 ps      0 ps   472 ps 5 fF
                  ``fetch_request``
``inner_inputs``  ``rst_n``, ``cfg_*``,                in  500 ps      0 ps   382 ps BUFx4_ASAP7_75t_L
                  ``fetch_hold``, ``release_*``,
                  ``rob_credit``, ``scan_en``,
                  ``test_mode``, ``scan_in``
``inner_outputs`` ``disp_*``, ``order_*``,             out 500 ps      -50 ps 382 ps 5 fF
                  ``flush_busy``, ``idle``,
                  ``scan_out``
================= ==================================== === =========== ====== ====== ==================

``probe_inputs`` sets the minimum of the probe pins alone; their maximum
is that of ``west_inputs``, and ``fetch_ready`` keeps a minimum of 0 ps.

One bank budget set holds at all four bank placements only where the
budgets check (``scripts/partition_budgets.tcl``, ``make budgets``) passes
at every bank. The last run of the check, on the routed netlists of top
run ``probe_engine_route_15``, found every bank group within its budget at
all four banks, and four batcher misses at SS: three groups over their
maximum and ``west_inputs`` under its minimum; every group met its minimum
at FF. The worst figure of each group is given below in ps, with its
budget in parentheses, over the four banks for the bank's groups, and a
figure off budget is marked with an asterisk.

============= ================= ================= ============ ============
Instance      Group             Setup, SS         Hold, SS     Hold, FF
============= ================= ================= ============ ============
banks         ``bank_inputs``   446.7 (500)       71.4 (0)     31.0 (0)
banks         ``reset_input``   451.8 (560)       246.1 (0)    173.3 (0)
banks         ``fill_inputs``   593.6 (650)       62.2 (0)     21.3 (0)
banks         ``scan_inputs``   677.6 (700)       169.8 (0)    106.5 (0)
banks         ``bank_outputs``  392.1 (500)       -16.3 (-50)  -13.6 (-50)
banks         ``scan_outputs``  575.4 (650)       282.3 (0)    189.8 (0)
``u_batcher`` ``west_inputs``   443.3 (410) \*    -5.5 (0) \*   7.7 (0)
``u_batcher`` ``west_outputs``  388.4 (410)       38.0 (0)     24.7 (0)
``u_batcher`` ``inner_inputs``  585.7 (500) \*    47.6 (0)     33.7 (0)
``u_batcher`` ``inner_outputs`` 555.0 (500) \*    57.8 (0)     7.2 (0)
============= ================= ================= ============ ============

The batcher's misses are worst at ``probe_valid`` (setup) and
``probe_key[2]`` (hold), ``cfg_table_base[1]`` and ``idle``. The
batcher's flops are clocked 48.8 ps after the top's mean at SS, because
the tree stage sets the partitions' clock feeds on placement parasitics,
and routed, the top's own flops come 44.5 ps sooner than estimated. The
``idle`` output is captured by a register that also feeds the register
block and the TABLE_BASE copy's load logic, and in run 15 stands beside
them in the east column, 410 um from the pin. The ``probe_valid`` input
passes a hold buffer at the port and the intake gate. The top's placement
now holds that register within 280 um of the pin and the probe input
paths to their port buffer and the intake gate, with no hold buffer. Top
run ``probe_engine_route_16`` laid this out to a routed database that is
not signed off, on which ``idle`` read 306.9 ps and ``probe_valid``
410.4 ps at SS, and the west inputs' hold +4.1 ps at SS;
``inner_outputs`` read -5.7 ps of hold at FF there. The check takes no
credit for the clock path that the top and a partition share, which flat
timing keeps, so a group can miss its budget where the flat paths meet
timing.

8 What was not run
==================

The items below failed, or were not checked, in the runs behind these
notes.

* No silicon exists, and the engine has not been placed in a chip.
* The SRAM and register-file models are typical-only. Every timing figure
  on a path through them is an estimate, taken with a 10% derate in place
  of 5%, and so are the power and IR-drop figures of section 3.
* The top meets setup at SS by 4.3 ps and hold at FF by 5.0 ps (top run
  ``probe_engine_route_15``), and the batcher setup at SS by 3.3 ps.
* Sign-off timed the top with the partitions' Liberty models. Only the
  project's flat-timing script times both levels together.
* Flat timing of both levels misses setup at SS by 26.3 ps, on two paths
  from ``scan_in[11]`` and ``scan_in[10]`` into scan inputs of
  ``u_bank3``, which the functional mode times against the SDC's nominal
  100 ps outside the scan ports; it meets hold (+5.3 ps at FF) and every
  corner of the shift mode. The clock tree across the levels misses its
  skew limit (123.4 ps at SS, 108.9 ps at TT, 99.8 ps at FF, against
  45 ps) and has 96 clock pins over 60 ps of slew at SS: 36 at the top,
  the worst 106.8 ps at a leaf buffer of the ``spine_east`` tap, and 15 in
  each bank at its macro clock buffers, up to 201.2 ps (top run
  ``probe_engine_route_15``).
* The partition budgets do not hold (section 7).
* No release run, a rebuild of every level from one clean checkout, covers
  the RTL or the flow of these runs. The bank of run ``partitions_route_6``
  and the batcher of run ``partitions_route_7`` were built by make; the
  top of run ``probe_engine_route_15`` was laid out on them from the
  placement of an earlier top run in the same folder, made on the
  batcher's earlier abstract, and its final database was read again from
  its DEF under the current abstract (``scripts/refresh_abstracts.tcl``).
* No run record covers hand-off views (abstract, Liberty models, SPEF)
  written from the databases of these runs. The last recorded hand-off is
  that of release run ``release_3``, at a window depth of 17, which no
  longer describes the design.
* DRC was judged on 310 of the top's 1,550 windows, which the sign-off
  command draws. 437,554 markers in 15 rules that stock blocks also break
  were not judged (top run ``probe_engine_route_15``).
* ASAP7 has no LVS deck. The layout's metal and vias were traced to the
  cells' pins and no device was extracted, the partitions were traced to
  their pins at the top and not checked inside, and the register files are
  black boxes taken as their LEF pins. The kit has no antenna rules.
* One set of RC rules serves the slow and the fast corner.
* Equivalence was checked with ``scan_en`` low and the scan outputs left
  out. The chains are checked only by the scan shift simulation, which has
  no cell delays. No test patterns have been generated and no fault
  coverage is known.
* The crossing check did not search the shift mode.
* Neither Liberty nor the SDC limits fanout. The top's flow holds every
  net to 32 loads by its own repair limit.

9 Flash fabric
==============

The fabric accepts fetch requests and returns exactly 128 beats for each, in
order within the bucket, tagged with the bank and slot of the request. Beats
of different requests may interleave freely. ``bucket_ready`` is high
whenever the core is out of reset, so the fabric needs no buffering for the
engine's sake.

A fetch leaves the engine through a two-entry buffer beside the west pins.
``fetch_ready`` moves only that buffer's pointers, count and registered
ready. ``fetch_valid`` is withheld while beats owed from before a core reset
are outstanding (STATUS.OWED), and the request stays in the buffer
meanwhile.

10 Host software
================

10.1 Building a table
---------------------

Host software builds each bucket with the hash of the Probe Engine
Specification, section 2.2 (CRC-32C of the key in little-endian byte order,
initial value all ones, result inverted). A key goes to bucket hash[31:5]
masked to ``TABLE_BITS`` bits and to line hash[4:0]. A line holds eight
tuples. A position that holds no tuple gets a key whose hash selects another
line or bucket. No key value is reserved, so an all-ones key is a valid
build key. The bucket for number B is stored at flash page ``TABLE_BASE`` +
B, a 32-bit sum that wraps, and the fabric must return it in the beat order
of the Probe Engine Interface, section 2.4.

10.2 Starting a join
--------------------

The sequence for each build table is:

#. Stop the probe source, then clear ENABLE and wait until STATUS.IDLE
   is 1. A probe still offered when ENABLE is cleared must be held until it
   is taken (Probe Engine Interface, section 1), so it is taken once ENABLE
   is set again, under the next table.
#. Write ``TABLE_BITS`` and ``TABLE_BASE``.
#. Write CONTROL.FLUSH and wait until it reads 0, so that buckets of an
   earlier table are not used again.
#. Set ENABLE and stream the probes.

Results arrive in probe order, hits only. The number of misses is
``MISS_COUNT``.
