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

The picture is the routed top level of run 17 (`runs/probe_engine_route_17.rst`),
drawn by `make picture` from its final database: the batcher, 194.9 um
tall, in the west column, the four banks in two rows about the spine, and
the reorder buffer's eight register files in the east column. The
partitions are drawn as their abstracts; supply wiring is hidden.

## Status

Every level reads SIGNOFF PASS: the bank, the batcher and, since top run
17, the top. Flat timing across both levels meets at every corner of both
modes. The project's own checks still miss their clock-skew and
partition-budget targets (table and open items below).

Each level's figures come from its last layout and sign-off run:

- The bank: release run 5 (`runs/release_5.rst`, `make signoff` from a
  clean checkout of commit 3b181a6), SIGNOFF PASS, 27 passed.
- The batcher: release run 5's routed database, trimmed in top run 17
  (`runs/probe_engine_route_17.rst`) with the trim settings of commit
  2437dd3, SIGNOFF PASS, 27 passed.
- The top: run 17, SIGNOFF PASS, 29 passed, with both partitions'
  verdicts. It is release run 5's top to the clock tree, placed from the
  floorplan by the committed flow, and from global route to GDS the flow
  of commit 2437dd3, whose global-route repair frees `scan_en` and
  `test_mode`.

Run 17 took each level from the first stage that commit 2437dd3 changes.
Both partitions' global-route stages, run again with that commit's
script on release run 5's databases, wrote equal databases, so their
later stages stand.

The top-level RTL is that of commit 95d8cb6, and the batcher's that of
commit 6d6a84b; the testbench, coverage and the mutation run pass at every
level in the sign-off runs behind these figures.

No release run covers commit 2437dd3: a whole `make signoff` from a
clean checkout has not been run on it (open items).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` at depth 64, and the sign-off runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and the sign-off runs' bench (RTL) |
| Drain bound, ascending stream | 3 x 64 drains | 127 drains | testbench run `drain` |
| RTL line and branch coverage | 90% | 100% and 100% at every level | sign-off `--only lock,design,bench,coverage,mutants` |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 95%, batcher 100% / 90%, bank 100% / 95% | the sign-off runs of probe_engine_route_17 and release_5 |
| Bank sign-off | SIGNOFF PASS | PASS, 27 passed: setup +6.1 ps SS, hold +3.9 ps FF, clock-pin slew 37.6 ps, port skew 22.7 ps, 80.4 mW, IR 0.74% | release_5 |
| Batcher sign-off | SIGNOFF PASS | PASS, 27 passed: setup +15.1 ps SS, hold +13.4 ps FF, clock-pin slew 23.9 ps, port skew 23.2 ps, IR 0.68%, 31.0 mW | release_5's routed database, trimmed again in probe_engine_route_17 |
| Top sign-off | SIGNOFF PASS | PASS, 29 passed: setup +20.2 ps SS, hold +4.7 ps FF, port skew 24.7 ps SS (limit 45.5 ps), clock-pin slew 40.0 ps TT, no slew or capacitance miss (worst slew 278.5 ps at SS, limit 320 ps) | probe_engine_route_17 |
| Top IR drop | at most 2% per rail | VDD 1.81%, VSS 1.79% | probe_engine_route_17 |
| Top DRC | 0 markers | 0 (judged rules, on the 310 of 1,550 windows that the command draws); LVS pass | probe_engine_route_17 |
| Top power at TT, workload | (reported) | 443 mW | probe_engine_route_17 |
| Flat timing, both levels | met | met: func SS setup +15.0 ps, hold +19.2 ps; func TT +146.5 ps and +9.7 ps; func FF +214.4 ps and +4.7 ps; scan_shift met at every corner | scripts/flat_timing.tcl, probe_engine_route_17 |
| Clock across levels | skew 45 ps, slew 60 ps | not met: skew 160.7 ps SS (run 15: 123.4 ps), the top's flops from 507.5 to 668.2 ps and the partitions' means 0.8 to 16.8 ps after the top's; 107 tree pins over 60 ps at SS, 47 at the top and 15 in each bank at its macro clock buffers (worst 201.2 ps) | scripts/clock_tree.tcl, probe_engine_route_17 |
| Budgets at four placements | within each partition's SDC | not met: 3 misses, all at the batcher (west inputs 417.9 ps against 410 ps at probe_valid and inner inputs 634.3 ps against 500 ps at cfg_table_base[16], at SS; inner outputs hold -7.5 ps at disp_slot[1] at FF); idle meets (inner outputs setup 484.8 ps against 500 ps), every bank group met | scripts/partition_budgets.tcl, probe_engine_route_17 |
| SLVT share, bank / batcher / top | at most 28% | 9.9% / 17.9% / 1.0% | scripts/vt_share.tcl on the final databases of release run 5 (bank) and top run 17 (batcher, top) |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 55.0% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl, probe_engine_route_17 |
| Outlines | frozen | top 493.938 x 302.940 um, bank 187.488 x 127.440 um, batcher 49.302 x 194.940 um | floorplan, and the outline checks |
| Scan shift, every chain | pass | pass, every chain of every level (13,397 flops in 12 chains at the top) | tests/scan on the routed netlists of run 17 and release run 5 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- No release run covers commit 2437dd3. Release run 5 (`make signoff`
  from a clean checkout of 3b181a6) built every level to GDS, and its top
  sign-off run was stopped before its verdict; top run 17 reran each level
  from its first changed stage on that run's databases. A whole
  `make signoff` from a clean checkout of the present commit has not been
  run.
- Partition budgets: three batcher misses on run 17 (table). `probe_valid`
  reads 417.9 ps against 410 ps, `inner_inputs` 634.3 ps against 500 ps
  at `cfg_table_base[16]`, and `inner_outputs` -7.5 ps of hold at FF at
  `disp_slot[1]`. The `idle` output, moved within 280 um of its capture
  by commit 1f96edb, meets (484.8 ps against 500 ps at `order_valid`, the
  group's worst).
- Clock skew across levels: 160.7 ps against 45 ps at SS on run 17 (run
  15: 123.4 ps). The top's latest flops are clocked at 668.2 ps against
  a mean of 575.8 ps, and the bank's own tree spreads 73.7 ps at SS, so
  the target also needs a tighter bank tree.
- Margins are thin: top hold +4.7 ps at FF, bank setup +6.1 ps and hold
  +3.9 ps.
- The integration notes (`doc/integration.rst`) still give the figures of
  top run 15 for the clock entry, the budgets and the power; run 17's are
  in this table and in its record.
- The finish stage's own report reads hold misses (-108.6 ps at SS,
  -197.3 ps at FF on run 17, and the same on release run 5) that the trim
  stage, flat timing and sign-off do not see. The cause was not traced.
- The tree stage's own hold repair is not capped by the level; in run 13
  it stalled at -17.9 ps on one scan input from pass 2,350 to its end,
  adding about one buffer a pass.
- The batcher's ECO stage crashes (signal 11 in GlobalRouter::addDirtyNet,
  from a master swap) on its routed database even with one failing
  endpoint, so its repair is off and the trim stage takes the last setup
  miss.
- The trim stage's make rule does not name the level's settings file, so
  a changed trim setting reruns only in a build that starts clean.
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
