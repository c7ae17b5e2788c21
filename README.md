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

The picture is the routed top level of run 6 (`runs/probe_engine_route_6.rst`),
drawn by `make picture` from its final database: the batcher in the west
column, the four banks in two rows about the spine, and the reorder buffer's
eight register files in the east column. The partitions are drawn as their
abstracts; supply wiring is hidden.

## Status

The design is not signed off. RTL is frozen (specification, section 11),
with the outlines fixed: top 493.938 x 302.940 um, bank 187.488 x 127.440
um, batcher 49.302 x 120.150 um. Two RTL changes since the freeze, each
with the report that called for it, are listed there: the west port
registers kept apart from the distributed reset register, and a reset
register of its own for the batcher.

Both partitions are signed off: `signoff run` gives SIGNOFF PASS for
`probe_bank` and `probe_batcher` (runs/partitions_route_3.rst, flow of
commit 3f5518e). They were run again in full after each RTL change of the
top, the last time in run 5, with the same verdicts and figures, and a
clean clone rebuilt both to the same verdicts (runs/release_1.rst and
section 5 of runs/probe_engine_route_5.rst).

The top's latest run (runs/probe_engine_route_6.rst, flow of commit
3f34249, from run 5's scan database) reached GDS with its ECO stage's
repair, which rerouted with 0 router markers. Its whole sign-off run reads
SIGNOFF OPEN: 28 checks pass, slack, clocks, DRC, LVS and IR drop
included, and electrical is open under its pending row, with 22 pins over
the 320 ps slew limit at SS. Run 5 (runs/probe_engine_route_5.rst, flow of
commit cbc8f20) was rebuilt from synthesis after the second RTL change,
and a clean clone rebuilt it to GDS with the same stage figures, but that
clone's sign-off run was killed for want of memory, so no clean run has
yet given the top's verdict. The function figures come from CI and from
run 6's sign-off run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload`, and the signoff runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and probe_engine_route_3 |
| RTL line and branch coverage | 90% | 100% and 100% at every level | `make function`, and the signoff runs |
| Mutants caught, all / control | 85% / 70% | top 93.3% / 95%, batcher 96.7% / 95%, bank 100% / 95% | `make function` |
| Bank sign-off | SIGNOFF PASS | PASS: setup +87.2 ps SS, hold +14.7 ps FF, clock slew 39.6 ps, IR 0.74%, 80.0 mW | partitions_route_3, again in probe_engine_route_5 |
| Batcher sign-off | SIGNOFF PASS | PASS: setup +21.0 ps SS, hold +17.9 ps FF, clock slew 18.2 ps, IR 0.69%, 25.6 mW | partitions_route_3, again in probe_engine_route_5 |
| Top sign-off | SIGNOFF PASS | not met, SIGNOFF OPEN: 22 pins over 320 ps slew at SS; slack (setup +2.2 ps SS, hold +2.2 ps FF), clocks, DRC, LVS, IR and the rest pass | probe_engine_route_6 |
| Top IR drop | at most 2% per rail | VDD 1.80%, VSS 1.78% | probe_engine_route_6 |
| Top DRC | 0 markers | 0 (258 rules) | probe_engine_route_5 and probe_engine_route_6 |
| Top, router markers after ECO | 0 | 0 | probe_engine_route_6 |
| Top power at TT, workload | (reported) | 434.0 mW | probe_engine_route_6 |
| Flat timing, both levels | met | setup -80.7 ps SS (fetch_ready into the batcher); hold met in both modes | scripts/flat_timing.tcl, probe_engine_route_6 |
| Clock across levels | skew 45 ps, slew 60 ps | skew 200.4 ps SS; slew 142.3 ps at a leaf buffer's input | scripts/clock_tree.tcl, probe_engine_route_6 |
| Port skew, register clock-pin slew | signoff's limits | pass at every corner: 34.4 ps SS, 43.0 ps TT | signoff clocks check, probe_engine_route_6 |
| SLVT share, bank / batcher / top | at most 28% | 10.5% / 17.9% / 1.1% | scripts/vt_share.tcl on the final databases (top of run 6) |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 54.8% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl on the top's final database of run 6 |
| Top outline | about 1.6:1 | 493.938 x 302.940 um, 1.63:1 | floorplan |
| Scan shift, every chain | pass | pass, every chain of every level, through the top's ports | tests/scan on the routed netlists of run 6 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- Top electrical: 22 pins over 320 ps at SS, at the ECO stage's buffers
  beside partition pins, whose long nets its design repair timed on
  Steiner estimates. Repeaters every 60 um on those nets brought the count
  to 1 on run 5's database but cost 103.5 ps of setup, and were withdrawn.
- Flat timing: `fetch_ready` into the batcher's fetch queue misses setup
  by 80.7 ps flat, where the batcher's view passes it.
- Clock across levels: skew 200.4 ps at SS, with the partitions' flops
  clocked after the top's mean, and 142.3 ps of slew at a leaf buffer's
  input.
- No clean clone has yet given the top's verdict: the release run of run
  5's flow was killed for want of memory in the top's sign-off, and run 6
  ran its stages by hand from run 5's scan database.
- `make handoff` ran in the working build on run 6's databases (GDS,
  LEF, Liberty and SPEF of each corner, netlist and SDC of every level),
  not yet in a clean clone.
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
| `make checks` | The project's own sign-off scripts: flat timing, channels, clock tree, scan shift (each has a `-fails` target) |
| `make signoff` | Every level to GDS, `signoff run` on each, then the own scripts on the routed netlists |
| `make picture` | The layout picture above, from the top's final database |
| `make` | The hand-off views of every level under `build/handoff` |

`build/` holds every generated file and is not committed.
