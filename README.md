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

The picture is the routed top level of run 13 (`runs/probe_engine_route_13.rst`),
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
bank's RTL is unchanged, and the batcher's changed only in its fetch
request word (commit 6d6a84b, below).

The top was laid out from the repaired RTL to GDS in top run 13
(`runs/probe_engine_route_13.rst`, flow of commit 56504fc), from the
placement of run 11, as run 12 was, and on the partitions of run 6
(`runs/partitions_route_6.rst`), whose databases the build folder still
held. Its whole sign-off run reads SIGNOFF OPEN, 28 passed: every timing, clock,
electrical, power, DRC, LVS and IR item passes (setup +1.6 ps at SS, hold
+2.9 ps at FF, port skew 43.0 ps against 45.5 ps, clock-pin slew 52.1 ps
at TT, IR drop 1.81% and 1.79%, 443.1 mW), and its levels check is open on
the batcher's verdict, the one row of `signoff/pending` that it uses.

Run 12 had failed on the port skew of the `rst_n` synchronizer's first
stage (79.3 ps after the mean at SS): the placer had left that stage by
its pin, 128.7 um from its second stage and 121 um from the nearest leaf
of the clock tree. The scan-stitch stage now moves a synchronizer's first
stage beside its second (commit 56504fc), which also shortens the wire
that a metastable first stage has to settle through; the top's clock
checks after the tree now count the reset pins' registers as port
registers, as sign-off does.

The batcher was rebuilt in partitions run 7 (`runs/partitions_route_7.rst`)
after commit 6d6a84b, whose fetch request word holds `bucket[1:0]` once:
the two copies of run 6, which have no reset, had been merged by synthesis,
so the RTL check's random half differed from the netlist in cycle 0. The
batcher now reads SIGNOFF PASS (27 passed). The bank's SIGNOFF PASS is that
of partitions run 6 (28 passed, made again with signoff 1.6d). The top
figures below still come from run 13, which was laid out on run 6's
batcher, so the top must be laid out again on run 7's batcher before its
levels check can pass. Top run 14 (`runs/probe_engine_route_14.rst`) did
so from run 11's placement to a clean detailed route (+5.7 ps at SS on
the global route, against -49.8 ps in run 13) and stopped in its ECO
stage, where the router left 170 markers on tap clock nets that the patch
had not touched; an attempt that routed the whole patched netlist again
lost the clock routing and was reverted (commit af245e4). The top is not
yet signed off on the new batcher.
Release run 4 (`runs/release_4.rst`), a clean clone of commit 4961c45, is
the last release run; none covers the repaired RTL.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` at depth 64, and the sign-off runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and the sign-off runs' bench (RTL) |
| Drain bound, ascending stream | 3 x 64 drains | 127 drains | testbench run `drain` |
| RTL line and branch coverage | 90% | 100% and 100% at every level | sign-off `--only lock,design,bench,coverage,mutants` |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 95%, batcher 100% / 90%, bank 100% / 95% | the same runs |
| Bank sign-off | SIGNOFF PASS | PASS, 28 passed: setup +5.9 ps SS, hold +3.4 ps FF, clock-pin slew 37.3 ps, port skew 22.4 ps, 80.4 mW, IR 0.74% | partitions_route_6, sign-off run again with signoff 1.6d in probe_engine_route_12 |
| Batcher sign-off | SIGNOFF PASS | PASS, 27 passed: setup +3.3 ps SS, hold +13.4 ps FF, clock-pin slew 24.1 ps, port skew 23.7 ps, IR 0.68%, 31.0 mW | partitions_route_7 |
| Top sign-off | SIGNOFF PASS | OPEN, 28 passed, every limit met: setup +1.6 ps SS, hold +2.9 ps FF, port skew 43.0 ps SS (limit 45.5 ps), clock-pin slew 52.1 ps TT, no slew or capacitance miss; levels open on the batcher | probe_engine_route_13 |
| Top IR drop | at most 2% per rail | VDD 1.81%, VSS 1.79% | probe_engine_route_13 |
| Top DRC | 0 markers | 0 (judged rules, on the 310 of 1,550 windows that the command draws); LVS pass | probe_engine_route_13 |
| Top power at TT, workload | (reported) | 443.1 mW | probe_engine_route_13 |
| Flat timing, both levels | met | not met: func SS setup -8.4 ps on one path, `probe_valid` into the batcher's `idle` register (run 12: -2.9 ps); FF hold +2.9 ps; TT and scan_shift met | scripts/flat_timing.tcl, probe_engine_route_13 |
| Clock across levels | skew 45 ps, slew 60 ps | not met: skew 200.3 ps SS (run 12: 199.3 ps), partitions' means 11.5 to 23.8 ps after the top's; slew 215.9 ps at the north rows' tap, 95 pins over at SS | scripts/clock_tree.tcl, probe_engine_route_13 |
| Budgets at four placements | within each partition's SDC | not met: 3 port groups over at SS, all at the batcher (inner inputs 593.6 ps against 500 ps at cfg_table_base, west inputs 453.9 ps against 410 ps at probe_key, inner outputs 516.7 ps against 500 ps at idle); every group met at FF, every bank group met | scripts/partition_budgets.tcl, probe_engine_route_13 |
| SLVT share, bank / batcher / top | at most 28% | 9.9% / 17.9% / 0.6% | scripts/vt_share.tcl on the final databases of partitions run 6 (bank), partitions run 7 (batcher) and top run 13 |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 55.0% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl, probe_engine_route_13 |
| Outlines | frozen | top 493.938 x 302.940 um, bank 187.488 x 127.440 um, batcher 49.302 x 194.940 um | floorplan, and the outline checks |
| Scan shift, every chain | pass | pass, every chain of every level (13,397 flops in 12 chains at the top) | tests/scan on the routed netlists of run 13 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- The top's levels check: the top must be laid out again on the batcher
  of partitions run 7, which passes, since the check needs the batcher's
  verdict on the same GDS. Top run 14 stopped in its ECO stage on router
  markers at unchanged clock nets; an incremental global route about the
  patch has not been tried.
- The top meets setup at SS by 1.6 ps and port skew by 2.4 ps (run 13):
  little margin for a rebuild that does not repeat run 13 exactly.
- Flat timing: `probe_valid` into the batcher's `idle` register at
  -8.4 ps at SS (run 13). The register is clocked 69 ps before the
  register that the top's port budgets count from.
- Clock skew across levels: 200.3 ps against 45 ps at SS (run 13). The
  north rows' tap is fed through 200 um of wire (215.9 ps of slew) and came
  out the slowest, so every other tap is delayed to it; the bank's own
  tree spreads 53 ps at SS, so the target also needs a tighter bank tree.
- The tree stage's own hold repair is not capped by the level; in run 13
  it stalled at -17.9 ps on one scan input from pass 2,350 to its end,
  adding about one buffer a pass.
- Partition budgets: three batcher groups over at SS on run 13 (the inner
  inputs by 93.6 ps at `cfg_table_base`).
- The fill path's beat registers are placed beside the batcher's west
  edge as often as above it, and 68 nets of run 10's placement cross the
  batcher, which the top can cross east-west only on M8.
- The batcher's ECO stage crashes (signal 11 in GlobalRouter::addDirtyNet,
  from a master swap) on its routed database even with one failing
  endpoint, so its repair is off and the trim stage takes the last setup
  miss.
- No release run covers the repaired RTL or the flow of runs 12 and 13;
  the partitions' stages were not run again for those flows' changes.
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
