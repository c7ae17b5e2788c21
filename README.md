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

The picture is the routed top level of run 3 (`runs/probe_engine_route_3.rst`),
drawn by `make picture` from its final database: the batcher in the west
column, the four banks in two rows about the spine, and the reorder buffer's
eight register files in the east column. The partitions are drawn as their
abstracts; supply wiring is hidden.

## Status

The design is not signed off. RTL is frozen (specification, section 11),
with the outlines fixed: top 493.938 x 302.940 um, bank 187.488 x 127.440
um, batcher 49.302 x 120.150 um.

Both partitions are signed off: `signoff run` gives SIGNOFF PASS for
`probe_bank` and `probe_batcher` (runs/partitions_route_3.rst, flow of
commit 3f5518e), and `make signoff` reproduced both verdicts and figures
from a clean checkout (runs/release_1.rst). The top has reached GDS and two
full signoff runs in both modes. The second (runs/probe_engine_route_3.rst,
flow of commit b9207b5) passes every check but slack, electrical and IR drop,
which stay in `signoff/pending` with their figures, so that its verdict with
the committed pending list is SIGNOFF OPEN. DRC passed on the 310 windows that
the deck ran (of 1,550). The function figures come from CI on commit b9207b5.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload`, and the signoff runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and probe_engine_route_3 |
| RTL line and branch coverage | 90% | 100% and 100% at every level | `make function`, and the signoff runs |
| Mutants caught, all / control | 85% / 70% | top 93.3% / 95%, batcher 96.7% / 95%, bank 100% / 95% | `make function` |
| Bank sign-off | SIGNOFF PASS | PASS: setup +87.2 ps SS, hold +14.7 ps FF, clock slew 39.6 ps, IR 0.74%, 80.0 mW | partitions_route_3, release_1 |
| Batcher sign-off | SIGNOFF PASS | PASS: setup +21.0 ps SS, hold +17.9 ps FF, clock slew 18.2 ps, IR 0.69%, 25.6 mW | partitions_route_3, release_1 |
| Top sign-off | SIGNOFF PASS | not met: setup -57.3 ps SS (6 endpoints), output setup -11.1 ps, 37 pins over 320 ps slew, IR VDD 5.12% / VSS 6.52%; hold met in both modes at every corner | probe_engine_route_3 |
| Top, router markers after ECO | 0 | 1 (13 nm M2 spacing at the batcher's west edge); signoff DRC passed on its 310 windows; whether one held the marker was not checked | probe_engine_route_3 |
| Flat timing, both levels | met | setup -64.8 ps SS (fetch_ready into the batcher); hold met, FF +5.3 ps | scripts/flat_timing.tcl, probe_engine_route_3 |
| Clock across levels | skew 45 ps, slew 60 ps | skew 220.8 ps SS, slew 234.7 ps at a partition feed buffer's input | scripts/clock_tree.tcl, probe_engine_route_3 |
| Port skew, register clock-pin slew | signoff's limits | pass | signoff clocks check, probe_engine_route_3 |
| SLVT share, bank / batcher / top | at most 28% | 10.5% / 17.9% / 1.2% | scripts/vt_share.tcl on the final databases |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 54.8% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl on the top's final database |
| Top outline | about 1.6:1 | 493.938 x 302.940 um, 1.63:1 | floorplan |
| Scan shift, every chain | pass | pass, 12 chains, 11,126 flops, through the top's ports | tests/scan on the routed netlists |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- Top setup at SS: the configuration nets from `u_config` in the east
  column to the batcher's north edge (about 440 um) miss by 57.3 ps, and
  the buffers that the ECO stage put beside the batcher's pins left 37
  pins over the 320 ps slew limit at their own inputs. These nets need a
  buffer midway, placed at global route with the partitions' pins held to
  the cells' slew limit.
- Top IR drop in the east column, VDD 5.12% and VSS 6.52% against 2%, at
  the reorder-buffer macros and the cells beside them.
- The ECO stage leaves one router marker, and `make signoff` therefore
  stops at the top's ECO stage (runs/release_1.rst); run 3 went on from
  that database by hand.
- Clock across levels: the top's flops span about 200 ps at SS, since the
  region taps balance only their means, and the inputs of the buffers that
  hang the partitions on the tree see up to 235 ps of slew.
- With both corners loaded, the register clock takes the slow corner's
  latency at the fast one, so the flow repairs hold that a one-corner
  analysis does not show (about 4,400 buffers after the tree).
- `make handoff` has not been run end to end.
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
