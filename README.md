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

The picture is the routed top level of run 9 (`runs/probe_engine_route_9.rst`),
drawn by `make picture` from its final database: the batcher, now 194.9 um
tall, in the west column, the four banks in two rows about the spine, and
the reorder buffer's eight register files in the east column. The
partitions are drawn as their abstracts; supply wiring is hidden.

## Status

The design is not signed off at its new size. The RTL was frozen again
(specification, section 11) with the window depth at 64, the top of its
range, and a two-entry fetch output buffer at the west port, which took
`fetch_ready` out of the batcher's logic. Every level was rebuilt on it:
the bank signs off (SIGNOFF PASS, `runs/partitions_route_4.rst`), the
batcher misses setup at SS by 38.8 ps on its window's insertion paths and
passes every other check, and the top (run 9, `runs/probe_engine_route_9.rst`)
misses hold by 0.26 ps, nine slew limits, port skew and one clock-pin slew,
and passes DRC, LVS, IR drop and its frozen outline. Each miss stands in
`signoff/pending` with its figure and cause.

The figures below come from partitions run 4 and top run 9, made in the
working build with the RTL of commit f5db62f and the flow of commit
b4b2a7e. Two changes made after them have been tried but not run through
a whole level and sign-off: clock regions bounded in y at the top (commit
d0949c0, tree stage and global route of run 9's placement) and the
window's register copies (commit 5b9865e, a batcher trial built to
routing). The last release run (`runs/release_3.rst`) is of the
design at window depth 17 and no longer describes it.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` at depth 64, and the sign-off runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and the sign-off runs' bench |
| Drain bound, ascending stream | 3 x 64 drains | 127 drains | testbench run `drain` |
| RTL line and branch coverage | 90% | 100% and 100% at every level | sign-off `--only lock,design,bench,coverage,mutants` |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 95%, batcher 100% / 90%, bank 100% / 95% | the same runs |
| Bank sign-off | SIGNOFF PASS | PASS, 28 passed: setup +92.0 ps SS, hold +9.0 ps FF, clock-pin slew 43.4 ps, port skew 25.2 ps, IR 0.74%, 80.2 mW | partitions_route_4 |
| Batcher sign-off | SIGNOFF PASS | not met: setup -38.8 ps SS (667 endpoints); hold +17.1 ps FF, clock-pin slew 29.7 ps, IR 0.68%, 31.0 mW pass | partitions_route_4 |
| Top sign-off | SIGNOFF PASS | not met (25 passed): hold -0.26 ps FF, 9 slew pins (442 ps), port skew 89.1 ps, clock-pin slew 230.3 ps, levels; setup +0.9 ps SS | probe_engine_route_9 |
| Top IR drop | at most 2% per rail | VDD 1.81%, VSS 1.78% | probe_engine_route_9 |
| Top DRC | 0 markers | 0 (judged rules, on the 310 of 1,550 windows that the command draws) | probe_engine_route_9 |
| Top power at TT, workload | (reported) | 442.8 mW | probe_engine_route_9 |
| Flat timing, both levels | met | not met: func SS setup -38.8 ps (the batcher's window), FF hold -0.3 ps; fetch_ready no longer among the worst paths (run 8: -40.2 ps) | scripts/flat_timing.tcl, probe_engine_route_9 |
| Clock across levels | skew 45 ps, slew 60 ps | not met: skew 169.1 ps SS, partitions' means 4.0 to 24.8 ps after the top's (run 8: 16 to 45 ps); slew 300.6 ps at the west tap | scripts/clock_tree.tcl, probe_engine_route_9 |
| Budgets at four placements | within each partition's SDC | not met: 12 port groups over at SS, 5 under at FF | scripts/partition_budgets.tcl, probe_engine_route_9 |
| SLVT share, bank / batcher / top | at most 28% | 10.3% / 18.8% / 0.7% | scripts/vt_share.tcl on the final databases |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 55.0% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl, probe_engine_route_9 |
| Outlines | frozen | top 493.938 x 302.940 um, bank 187.488 x 127.440 um, batcher 49.302 x 194.940 um | floorplan, and the outline checks |
| Scan shift, every chain | pass | pass, every chain of every level (13,270 flops in 12 chains at the top) | tests/scan on the routed netlists of run 9 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- The batcher's window insertion at depth 64: the allocation register
  reached the 64 compares through 164 ps of buffers, and global route
  reads the paths 43 ps better than the extraction. Commit 5b9865e keeps
  the new bucket in four register copies, one per quarter of the window,
  and repairs setup 15 ps above the SDC at global route; a trial build
  read -2.9 ps at SS routed and extracted (TNS -15.0 ps, against -6,808
  ps), and has not been through sign-off. The ECO stage cannot help with
  many misses: its setup repair crashes on a routed database with
  hundreds of failing endpoints.
- The top's clock: the flops west of the banks stand on three sides of
  the taller batcher, and the tap in the channel reached those on its west
  edge around it (300.6 ps of slew, 189 ps late on the global routes).
  Commit d0949c0 gives them taps of their own. The partitions' feeds now
  take delay buffers and land within 30 ps of their targets at SS.
- The top's last misses (hold -0.26 ps, nine slew pins, port skew of four
  registers) follow from that tree and are for the next run.
- Partition budgets: the bank's scan_in and fill_data inputs and the
  batcher's configuration inputs are over their budgets, and the bank's
  result outputs under their hold budget.
- At depth 64 the window holds at most 63 entries (design review, row P8).
- The surviving mutants and why no port shows them are in the test plan
  (`doc/testbench.rst`, section 7).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model, macro models and the Murphi protocol models |
| `tb/` | Top-level testbench |
| `tests/` | Own checks (four-state reset simulation) |
| `flow/` | Synthesis settings, SDC by level and mode, OpenROAD stage scripts |
| `scripts/` | Own checks (flat timing, clock tree, channels, SLVT share, floorplan targets), bump feed points, layout picture |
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
| `make` | The hand-off views of every level under `build/handoff` |

`build/` holds every generated file and is not committed.
