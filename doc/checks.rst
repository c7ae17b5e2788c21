..
   ==========================================================================
   checks.rst : own sign-off scripts beside the signoff command
   ==========================================================================

==========================================
Probe Engine Own Sign-off Checks
==========================================

1 Scope
=======

The signoff command judges each level alone. Five targets of the
requirements lie outside it: flat timing across both levels, the
partitions' port budgets at every placement, the width of the plain
channels between partitions with the partitions' starting utilization, the
clock tree across both levels, and a scan shift through every chain. Each
has a script of its own, run from the project root by a target in
``scripts/checks.mk``. Each target fails on any miss, on a missing
input and on a crash, and each has a ``-fails`` twin that passes only when
its script rejects a deliberately bad input made under ``build/checks/``.

The inputs follow ``CHECKS_SOURCE``. A flow stage (``8_place`` by default,
``10_cts`` once the trees exist) gives each level's netlist and parasitics
estimated from placement, written by openroad under
``build/checks/STAGE/``. The value ``routed`` reads each level's
``layout/final.v`` and ``parasitics/CORNER.spef`` from its signoff run
under ``CHECKS_SIGNOFF`` (default ``build/signoff``). Figures from a flow
stage are estimates, because no routed parasitics exist there.

The targets are listed below.

======================= ========================== ================================
Target                  Script                     Pass line
======================= ========================== ================================
``flat-timing``         ``flat_timing.tcl``        ``flat-timing: PASS``
``budgets``             ``partition_budgets.tcl``  ``budgets: PASS``
``channels``            ``channels.tcl``           ``channels: PASS``
``clock-tree``          ``clock_tree.tcl``         ``clock-tree: PASS``
``scan-shift``          ``tests/scan/scan.mk``     ``scan-shift: PASS``
======================= ========================== ================================

``make -j 3 checks`` runs all five and ``make checks-fails`` all the
failure demonstrations.

2 Flat timing
=============

``flat_timing.tcl`` runs in sta, one session for each mode (``func``,
``scan_shift``) and corner (SS, TT, FF), because a generated clock mixes
the latencies of corners loaded together. The top is linked with the
partitions' netlists in place of their Liberty models, so every path inside
a partition is timed with the real clock arrival at its registers. Each
instance gets its own parasitics (``read_spef -path u_bank0`` and so on),
the top's SDC of the mode is read unchanged, and the kit's NLDM Liberty of
the corner is read with the macros' typical views.

The macros of the partitions carry the 10% derate of their own constraints,
because the top's SDC derates only its register file. Clocks are ideal on a
placed netlist and propagated on any later one.

The ICG cell's clock arc has a ``when`` condition that OpenSTA drops under
the case analysis of ``test_mode``, which leaves every ``reg_clk`` register
untimed in shift mode. The run therefore reads a copy of the sequential
Liberty without that condition, made under ``build/checks/liberty``.

A session fails on negative setup or hold slack, and on any unconstrained
endpoint other than the first stages of the two reset synchronizers, whose
hold is a false path. Its log and ``MODE_CORNER.rpt`` hold the worst paths
and the parasitic annotation. ``flat-timing-fails`` runs the functional
mode at SS with a copy of the SDC at a 600 ps clock.

3 Partition budgets
===================

Each partition is closed to its own SDC, whose input and output delays give
the outside share of every port path, its budget. ``partition_budgets.tcl``
checks that the top keeps to those budgets at ``u_bank0`` to ``u_bank3``
and ``u_batcher``, so the one bank budget set is checked at all four
placements. It reads the same netlists, parasitics, top SDC and Liberty as
the flat timing, in one sta session for each corner. Each partition's
functional SDC is read in a separate Tcl interpreter for its port groups,
delays, clock period and uncertainty alone, and a command there that the
script does not know stops the check.

Every budget counts from the clock arrival at the partition's register that
``at_mean_arrival`` chooses, which is the flop nearest the mean clock arrival
of the partition's flops. The script finds that register again in the flat
tree of each instance. As OpenSTA does with a reference pin, it takes the
register's late arrival against a latest input and an earliest output, and
its early arrival otherwise. The net at the partition pin is counted whole
to the outside, so an input is read at its loads inside the partition and an
output at its driver. The figures are defined in the table below.

================ ================================================= =====================
Check            Outside delay                                     Passes when
================ ================================================= =====================
Setup, input     Latest arrival, less the reference's late         At most the ``-max``
                 arrival                                           input delay
Setup, output    Period and reference's early arrival, less the    At most the ``-max``
                 setup uncertainty and the required time           output delay
Hold, input      Earliest arrival, less the reference's early      At least the ``-min``
                 arrival                                           input delay
Hold, output     Reference's late arrival and the hold             At least the ``-min``
                 uncertainty, less the hold required time          output delay
================ ================================================= =====================

Setup is judged at SS, and hold at SS and FF. Clock reconvergence
pessimism removal is turned off, because neither side's budget may count on
the clock path that the top and the partition share. The flat timing keeps
that credit, so a group can miss its budget where the flat paths meet
timing.

The log lists the reference register of each instance, then the worst pin
of every instance and port group with its budget, and one ``FAIL`` line for
each group over its budget. ``MODE_CORNER.rpt`` holds the figure of every
pin. A pin held constant by case analysis, or without loads, is counted and
not judged. A pin without a path of the partition's clock, one reached by
another clock, and a partition pin that no delay covers fail the run.
``budgets-fails`` runs SS with a copy of the bank SDC in which every 500 ps
maximum delay is 50 ps, and passes only when all four banks fail on their
inputs.

4 Channels and starting utilization
===================================

``channels.tcl`` runs in openroad on the top's placed database. Every pair
of blocks (partitions and macros of the top) that face each other along a
common stretch of their edges, with no third block between them, forms a
channel when at least one of the two is a partition. Such a channel must be
at most 12 um wide. The gap between two banks stacked one above the other is
the crossbar spine, the designed area of the crossbar. It is recognized by
the two banks and reported without a limit. Gaps between macros of the top
alone are the pin channels of the reorder-buffer pairs and are not judged.

Starting utilization is the area of the synthesized cells and macros over
the core, read from each partition's floorplan database, which is how the
outline is derived. It must lie within one point of its target.

================= ======== =========
Partition         Target   Tolerance
================= ======== =========
``probe_bank``    0.53     0.01
``probe_batcher`` 0.55     0.01
================= ======== =========

``channels-fails`` moves ``u_bank1`` 3 um east in a copy of the database,
which widens the channel from bank 0 to 13.8 um.

5 Clock tree
============

``clock_tree.tcl`` links the same flat netlist as the timing script, with
propagated clocks, in one session for each mode and corner. The sinks are
the clock pins of every flop and macro at both levels. A sink that still
hangs on its level's ``clk`` port net shows that no tree is built there,
and fails the run before anything is measured.

With a tree, the late arrival at every sink is its insertion delay, printed
per level instance as minimum, mean and maximum. The clock network is then
walked from ``clk`` through buffers, inverters and the clock gate. The
limits below hold at every corner and mode.

=============================== ========= =========================================
Quantity                        Limit     Over
=============================== ========= =========================================
Slew at any clock network pin   60 ps     Every pin of the network
Skew                            45 ps     Late arrivals at all sinks of both levels
=============================== ========= =========================================

The slew limit is the sign-off bar at the typical corner, applied at every
corner because the tree is built to meet it at the slow one. The skew limit
is 5% of the ``clk`` period. ``clock-tree-fails`` moves every clock pin of a
copy of the top netlist back onto ``clk``.

6 Scan shift
============

``tests/scan/scan_tb.sv`` drives ``clk`` at 200 MHz with ``scan_en`` and
``test_mode`` high and every other input floating, in Icarus Verilog. The
logic cells are built from the kit's typical Liberty by Yosys. The scan flop,
clock gate and tap have models in ``tests/scan``, and the flop's ``QN``
changes 1 ps after the edge, because the clock tree has no delay in
simulation. The macros use their models in ``model/macros``.

Each level is run with its own chain count (2 for a partition, 12 for the
top, whose run includes the partitions' netlists). The testbench shifts
zeros until every ``scan_out`` is known, then one 1, and takes the cycles to
its arrival as the chain's length. A chain of odd length inverts, because
every SDFH has only ``QN``, so a flushed chain must rest at its parity.
Then 512 pseudo-random bits must each arrive one length later, inverted for
an odd length. The lengths must add up to the scan flops of the netlist.
The last line of the log is ``SCAN PASS`` or ``SCAN FAIL``.
``scan-shift-fails`` ties every scan input of a copy of the bank netlist low.

7 Clock-domain crossings
========================

``reg_clk`` is ``clk`` through the clock gate and ``reg_phase`` is timed
against ``clk``, so the signoff command finds one domain, and the resets are
the only asynchronous inputs. Each reset has a ``reset`` entry in the top's
configuration for the functional mode, where it enters its synchronizer.
Shift mode is not searched, since it only shifts the chains.

8 Other targets and the sign-off run
====================================

Three further targets come from scripts that run outside ``scripts/checks.mk``.
The SLVT share of each level's cells must be at most 28%, counted on the
final database by ``scripts/vt_share.tcl`` (``make vt-share VT_STAGE=final
VT_LEVELS="probe_bank probe_batcher probe_engine"``). The lookup latency of
every bank comes from the testbench run ``latency`` (``make sim-latency``),
which fails unless all four banks give the same latency of 8 cycles. The
four-state reset simulation in Icarus (``make xcheck``, with its twin
``xcheck-fails``) fails when a control output is unknown after reset.

``scripts/power_sources.tcl`` prints the bump feed points of the top from
its power grid, for the ``[power]`` table of the top's signoff configuration.
It checks nothing itself, and fails when a bump finds no strap of its net.

``make signoff`` rebuilds every level to GDS, with the ECO and threshold
trim stages, runs the signoff command on the partitions and then the top
into ``build/signoff``, and then every target above on the routed
netlists. Each part runs to its end, and the target fails when a verdict
is not ``SIGNOFF PASS`` or a check fails.

``make handoff``, the default target, writes ``build/handoff`` from the final
databases by the rules in ``scripts/handoff.mk``, in one folder a level.
Besides each level's layout, abstract, netlist, Liberty models and
parasitics of every corner and SDC of both modes, the top's folder holds the
three netlists in one file (``probe_engine_with_partitions.v``), the flat
timing report and log of every mode and corner that ``make signoff`` wrote
under ``build/checks/flat_timing/routed``, and the lookup latency of each
bank (``probe_engine_latency.rst``) from the run ``latency`` on the RTL and
on the routed netlists (``make sim-netlist-latency``). The netlist run uses
the kit's cell models with every flop output 10 ps late, because the clock
tree has no delay in simulation. A partition's SDC also holds its derates
and case analysis, so ``scripts/budget_views.tcl`` writes a budget SDC of
each mode with the clocks, drivers, loads and port delays alone, reads it
back to compare every port with the source, and writes the table
``LEVEL_budgets.rst``. A missing or empty view stops the hand-off, and so
does a layout, database or SDC that differs from the file that its level's
signoff run read, a partition's layout, abstract or Liberty model that
differs from the one that the top's run read, a top layout without the
partitions' layouts, a flat timing report older than a netlist that it
names, and a latency run on other netlists than the final ones.
``handoff-fails``, which ``make handoff`` runs first, passes only when an
empty view, an SDC that differs from the signed one, the bank's layout in
place of the top's, a batcher SDC without output delays, a flat timing
report older than its netlist and a failed latency run are each rejected for
that reason.
