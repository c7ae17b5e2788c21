# Penacova-HJE probe engine

The probe engine of a bucketized hash join for a computational-storage SSD
controller, in ASAP7 at 1.1 GHz (909 ps). Probes of a 64-bit key and a 32-bit
row ID enter on the west edge, are hashed with CRC-32C and sorted by bucket in
the batcher, are looked up in one of four banks that hold build-table buckets
in SRAM, and leave in probe order on the east edge. Buckets are fetched from
flash on demand. The design has two levels: the top `probe_engine` with the
crossbar, the reorder buffer and the AXI4-Lite register block, one hardened
`probe_batcher` and four copies of the hardened `probe_bank`, with 50 SRAM
macros in all.

![Routed top level](doc/images/probe_engine_routed.png)

The picture is the routed top level of run 10 (`runs/probe_engine_route_10.rst`),
drawn by `make picture` from its final database: the batcher, 194.9 um
tall, in the west column, the four banks in two rows about the spine, and
the reorder buffer's eight register files in the east column. The
partitions are drawn as their abstracts; supply wiring is hidden.

## Status

The design is not signed off. The top-level RTL was repaired at commits
6395a27 to 95d8cb6: a full reset is now judged from the overlap of the two
reset pins on `clk`, probes taken before a register reset fetch with the
TABLE_BASE under which they were taken, and BEAT_DROP_COUNT meets the
three-edge read rule. The testbench has a case for each that fails on the
earlier RTL and passes on the repaired one, and every run, coverage and the
mutation run pass at the top on the RTL of commit 95d8cb6 (`signoff run
--only lock,design,bench,coverage,mutants`). The first placements of the
repaired top moved the beat-drop event and the TABLE_BASE compare behind
registers of their own and kept the intake register's load logic away
from it (commits 6f9d87a, 785cd83 and 95d8cb6). The
partitions' RTL is unchanged.

The build folder was empty at the start of this work, so both partitions
were rebuilt by make from the committed flow (partitions run 6,
`runs/partitions_route_6.rst`). The bank repeated partitions run 5 to the
last digit and signs off (SIGNOFF PASS). The batcher's flow now turns its
ECO repair off in its settings and takes its last setup miss in the trim
stage, the path of partitions run 5, and repeated that run's figures at
every stage (routed -2.3 ps, +16.8 ps after the trim). Its verdict is
SIGNOFF OPEN, with every limit met (setup +16.8 ps at SS, hold +15.8 ps at
FF), on one row of `signoff/pending` that starts with `tool:`: the RTL
check's random half differs in cycle 0 on two register bits that synthesis
merged.

The top has not yet been routed from the repaired RTL. Top run 11
(`runs/probe_engine_route_11.rst`) placed it at +12.6 ps of setup at SS
with ideal clocks and built its clock tree (+12.4 ps at SS, hold -3.9 ps at
FF before the global-route stage's repair), with the west-edge tap now
within 2.4 ps of its target. Its global route had left one setup endpoint
at -17.8 ps, the batcher's `probe_valid` pin, and was repairing hold when
the run record was last written. The top's rows below come from top run 10
(`runs/probe_engine_route_10.rst`) and top run 9, both on the RTL before
the repair, and they no longer describe the design as it stands. The
layout picture is of run 10. Top run 10 reached GDS, and a sign-off run of
its slack, clocks and electrical groups passed every item. Its whole
sign-off run and the own checks were not made. Each miss stands in `signoff/pending` with
its figure and cause.

The partition figures below come from partitions run 6 (flow of commit
3d0f332, made in the working build). Release run 4 (`runs/release_4.rst`),
a clean clone of commit 4961c45, stopped at the batcher's ECO stage on a
crash in the router's callback, which the batcher's settings now avoid by
turning that stage's repair off. No release run covers the design at depth
64 yet.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` at depth 64, and the sign-off runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and the sign-off runs' bench (RTL) |
| Drain bound, ascending stream | 3 x 64 drains | 127 drains | testbench run `drain` |
| RTL line and branch coverage | 90% | 100% and 100% at every level | sign-off `--only lock,design,bench,coverage,mutants` |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 95%, batcher 100% / 90%, bank 100% / 95% | the same runs |
| Bank sign-off | SIGNOFF PASS | PASS, 28 passed: setup +5.9 ps SS, hold +3.4 ps FF, clock-pin slew 37.3 ps, port skew 22.4 ps, 80.4 mW, IR 0.74% | partitions_route_6 |
| Batcher sign-off | SIGNOFF PASS | OPEN, 26 passed, every limit met: setup +16.8 ps SS, hold +15.8 ps FF, clock-pin slew 23.9 ps, port skew 26.9 ps, IR 0.68%, 31.0 mW; open on one tool row (the RTL check's cycle 0 on two merged register bits) | partitions_route_6 |
| Top sign-off | SIGNOFF PASS | RTL before the repair: slack, clocks and electrical pass on run 10 (setup +19.2 ps SS, hold +4.63 ps FF, port skew 41.1 ps, clock-pin slew 38.7 ps, no slew pin over); the whole run not yet made on it. Run 9: 25 passed, DRC, LVS, IR pass | probe_engine_route_10 (`--only slack,clocks,electrical`), probe_engine_route_9 |
| Top IR drop | at most 2% per rail | VDD 1.81%, VSS 1.78% | probe_engine_route_9 |
| Top DRC | 0 markers | 0 (judged rules, on the 310 of 1,550 windows that the command draws) | probe_engine_route_9 |
| Top power at TT, workload | (reported) | 442.8 mW | probe_engine_route_9 |
| Flat timing, both levels | met | not met on run 9: func SS setup -38.8 ps (the batcher's window, which the batcher of partitions run 5 meets by +16.8 ps alone), FF hold -0.3 ps; not yet run on the new partitions | scripts/flat_timing.tcl, probe_engine_route_9 |
| Clock across levels | skew 45 ps, slew 60 ps | not met: skew 169.1 ps SS, partitions' means 4.0 to 24.8 ps after the top's (run 8: 16 to 45 ps); slew 300.6 ps at the west tap | scripts/clock_tree.tcl, probe_engine_route_9 |
| Budgets at four placements | within each partition's SDC | not met on run 9: 12 port groups over at SS, 5 under at FF; the bank's fill, reset and scan groups and its output hold now have budgets of their own (partitions run 5), not yet measured on a routed top | scripts/partition_budgets.tcl, probe_engine_route_9 |
| SLVT share, bank / batcher / top | at most 28% | 9.9% / 19.9% / 0.7% | scripts/vt_share.tcl on the final databases of partitions run 5 (repeated by run 6) and top run 9 |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 55.0% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl, probe_engine_route_9 |
| Outlines | frozen | top 493.938 x 302.940 um, bank 187.488 x 127.440 um, batcher 49.302 x 194.940 um | floorplan, and the outline checks |
| Scan shift, every chain | pass | pass, every chain of every level (13,270 flops in 12 chains at the top) | tests/scan on the routed netlists of run 9 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- The top from the repaired RTL: its layout run, its whole sign-off run
  and the own checks (flat timing, budgets, clock tree across levels,
  channels, scan shift, SLVT share and the routed-netlist latency). A full
  rebuild from RTL takes about four hours for the batcher (its global
  route 110 minutes, its detailed route 55 minutes and its trim 34
  minutes, at four threads) before the top's two hours can start.
- Clock skew across levels: run 9 read 169.1 ps against 45 ps. The top's
  west-edge tap may now take up to 24 delay buffers (7.7 ps early instead
  of 55.8 ps, tree stage alone on run 10's database), and the bank's own
  tree spreads 53 ps at SS, so the target also needs a tighter bank tree.
- Partition budgets: the batcher's probe_ready and cfg_table_base groups
  were over their budgets on run 9, and the bank's budget set of partitions
  run 5 has not been measured on a routed top.
- The fill path's beat registers are placed beside the batcher's west
  edge as often as above it, and 68 nets of run 10's placement cross the
  batcher, which the top can cross east-west only on M8.
- The batcher's ECO stage crashes (signal 11 in GlobalRouter::addDirtyNet,
  from a master swap) on its routed database even with one failing
  endpoint, so its repair is off and the trim stage takes the last setup
  miss.
- At depth 64 the window holds at most 63 entries (design review, row P8).
- The surviving mutants and why no port shows them are in the test plan
  (`doc/testbench.rst`, section 7).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model, macro models and the Murphi protocol models |
| `tb/` | Top-level testbench |
| `tests/` | Own checks (four-state reset simulation, scan shift simulation) |
| `flow/` | Synthesis settings, SDC by level and mode, OpenROAD stage scripts |
| `scripts/` | Own checks (flat timing, clock tree, partition budgets, channels, SLVT share, floorplan targets), hand-off views and their checks, bump feed points, layout picture |
| `signoff/` | Sign-off configurations, locked limits and pending list |
| `designs/` | Design descriptions read by sign-off |
| `doc/` | Specification, interface, integration notes, review, test plan |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, OpenSTA, Yosys (with read_slang), Verilator,
Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit, and the
`signoff` command, which is the project's sign-off. `make model` also needs
Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI test: testbench, coverage and mutants at each level through `signoff`, the bank's flow through placement with its checks, `signoff --early` on every level, and the four-state reset check |
| `make -f tb/tb.mk sim` | All testbench runs in Verilator |
| `make place` | Both partitions from RTL to placement |
| `make top-place` | The top level to placement |
| `make model` | The Murphi models (outside CI) |
| `make checks` | The project's own sign-off scripts: flat timing, partition budgets, channels, clock tree, scan shift (each has a `-fails` target) |
| `make signoff` | Every level to GDS, `signoff run` on each, then the own scripts on the routed netlists |
| `make picture` | The layout picture above, from the top's final database |
| `make` | The hand-off views of every level under `build/handoff`: layouts, abstracts, Liberty, netlists, SPEF, SDC, the partitions' budget SDC and table, the flat timing reports and the lookup latency per bank in RTL and routed-netlist simulation; a missing, empty or unsigned view stops it (`make handoff-fails` shows each rejection) |

`build/` holds every generated file and is not committed.
