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

The picture is the routed top level of run 12 (`runs/probe_engine_route_12.rst`),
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

The top was laid out from the repaired RTL to GDS in top run 12
(`runs/probe_engine_route_12.rst`, flow of commits 3b62248 to 61d7a81), on
the partitions of run 6 (`runs/partitions_route_6.rst`), whose databases
the build folder still held. Its whole sign-off run reads SIGNOFF FAIL, 27
passed: setup +24.3 ps at SS, hold +4.1 ps at FF, no slew or capacitance
miss, IR drop 1.81% (VDD) and 1.79% (VSS), DRC and LVS pass, 443.1 mW. It
fails on one port register's clock: the first stage of the `rst_n`
synchronizer, by the west pins, is clocked 79.3 ps after the mean at SS
(limit 45.5 ps), behind a clock buffer that the global-route stage gave
it for slew, since the flow's list of port registers leaves out the
registers of the reset pins. Its levels check is open on the batcher's
verdict. Both items stand in `signoff/pending`.

The run found three flow faults, and the committed flow now mends each: a leaf of
the spine tree fed two flops in the rows north of bank 1 across the bank
(251 ps of slew), so those rows got a clock tap of their own; the hold
repair after routing stalled on single endpoints and went on adding
buffers with no gain, so it is capped at 3% of the instances a round and
the flop inputs that it leaves get pads of their own; and no stage after
the tree repaired hold from `reg_clk`, so a pad stage after the trim times
the routed database at FF alone, as sign-off does. The north tap came out
the slowest, so every tap is 70.6 ps later than in run 11, and its 200 um
feed has 213 ps of slew (the clock-tree check below).

The partitions' sign-off runs were made again with signoff 1.6d on the
databases of partitions run 6: the bank SIGNOFF PASS (28 passed), the
batcher SIGNOFF OPEN (26 passed, every limit met), on one row of
`signoff/pending` that starts with `tool:`: the RTL check's random half
differs in cycle 0 on two register bits that synthesis merged. The
partitions' stages were not run again for the flow changes of run 12,
which act only where a level sets their margins, as only the top does.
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
| Batcher sign-off | SIGNOFF PASS | OPEN, 26 passed, every limit met: setup +16.8 ps SS, hold +15.8 ps FF, clock-pin slew 23.9 ps, port skew 26.9 ps, IR 0.68%, 31.0 mW; open on one tool row (the RTL check's cycle 0 on two merged register bits) | partitions_route_6, sign-off run again with signoff 1.6d in probe_engine_route_12 |
| Top sign-off | SIGNOFF PASS | FAIL, 27 passed: setup +24.3 ps SS, hold +4.1 ps FF, clock-pin slew 52.0 ps TT, no slew or capacitance miss; fails on port skew (the `rst_n` synchronizer's first stage 79.3 ps after the mean at SS, 47.5 ps at TT, limit 45.5 ps); levels open on the batcher | probe_engine_route_12 |
| Top IR drop | at most 2% per rail | VDD 1.81%, VSS 1.79% | probe_engine_route_12 |
| Top DRC | 0 markers | 0 (judged rules, on the 310 of 1,550 windows that the command draws); LVS pass | probe_engine_route_12 |
| Top power at TT, workload | (reported) | 443.1 mW | probe_engine_route_12 |
| Flat timing, both levels | met | not met: func SS setup -2.9 ps on one shift path that the functional mode times (`scan_in[11]` into bank 3's scan input; run 9: -38.8 ps); FF hold +4.1 ps; TT and scan_shift met | scripts/flat_timing.tcl, probe_engine_route_12 |
| Clock across levels | skew 45 ps, slew 60 ps | not met: skew 199.3 ps SS (run 9: 169.1 ps), partitions' means 10.8 to 28.1 ps after the top's; slew 213.0 ps at the north rows' tap, 91 pins over at SS | scripts/clock_tree.tcl, probe_engine_route_12 |
| Budgets at four placements | within each partition's SDC | not met: 3 port groups over at SS, all at the batcher (inner inputs 585.7 ps against 500 ps at cfg_table_base, west inputs 420.7 ps against 410 ps, inner outputs 503.3 ps against 500 ps); every group met at FF, every bank group met (run 9: 12 over at SS, 5 under at FF) | scripts/partition_budgets.tcl, probe_engine_route_12 |
| SLVT share, bank / batcher / top | at most 28% | 9.9% / 19.9% / 0.6% | scripts/vt_share.tcl on the final databases of partitions run 6 and top run 12 |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 55.0% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl, probe_engine_route_12 |
| Outlines | frozen | top 493.938 x 302.940 um, bank 187.488 x 127.440 um, batcher 49.302 x 194.940 um | floorplan, and the outline checks |
| Scan shift, every chain | pass | pass, every chain of every level (13,397 flops in 12 chains at the top) | tests/scan on the routed netlists of run 12 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- Port skew of the `rst_n` synchronizer's first stage at the top (79.3 ps
  against 45.5 ps at SS, run 12). The flow's port-register list
  (`flow/common/clock_fixes.tcl`) should count the registers of the reset
  pins, as sign-off does, so that the clock-slew fix keeps them on their
  leaves; that changes the global-route and ECO stages of every level, so
  the partitions need their layout again with it. On its leaf alone it
  would read 112 ps of clock-pin slew at TT (a trial on run 12's final
  database), so it also needs a clock source by the pin.
- The batcher's tool row (`probe_batcher:rtl:random`), and so the top's
  levels check. It would go if the fetch request register held
  bucket[1:0] once, which changes the batcher's RTL and layout.
- Clock skew across levels: 199.3 ps against 45 ps at SS (run 12). The
  north rows' tap, new in run 12, is fed through 200 um of wire (213 ps of
  slew) and came out the slowest, so every other tap was delayed 70.6 ps
  to it; the bank's own tree spreads 53 ps at SS, so the target also needs
  a tighter bank tree.
- The tree stage's own hold repair is not capped by the level and stalled
  in run 12 (-68.5 ps on one scan enable from pass 20 to pass 2,340).
- Partition budgets: three batcher groups over at SS on run 12 (the inner
  inputs by 85.7 ps at `cfg_table_base`).
- Flat timing: one shift path in the functional mode at -2.9 ps (run 12).
- The fill path's beat registers are placed beside the batcher's west
  edge as often as above it, and 68 nets of run 10's placement cross the
  batcher, which the top can cross east-west only on M8.
- The batcher's ECO stage crashes (signal 11 in GlobalRouter::addDirtyNet,
  from a master swap) on its routed database even with one failing
  endpoint, so its repair is off and the trim stage takes the last setup
  miss.
- No release run covers the repaired RTL or the flow of run 12; the
  partitions' stages were not run again for that flow's changes.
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
