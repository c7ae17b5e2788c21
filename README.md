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

![Placed top level](doc/images/probe_engine_placed.png)

The picture is the placed top level of run E in `runs/probe_engine_placement.rst`:
the batcher in the west column, the four banks in two rows about the spine,
and the reorder buffer's eight register files in the east column.

## Status

The RTL, the testbench and the placed trial netlist of every level are in.
Both partitions have also been stitched, clock-tree synthesized, routed and
streamed to GDS, and have had full `signoff` runs. The top is placed
but not routed. The design is not signed off. The function and placement
figures below come from commit 50167db. The partitions' routed figures come
from their second routed runs (probe_bank_route_2, probe_batcher_route_2),
made with the stage settings of this commit: the bank's full sign-off run has
no failure left on its own figures, and the batcher misses only IR drop.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | testbench run `latency` |
| RTL line and branch coverage | 90% | 100% and 100% at every level | `make function` |
| Mutants caught, all / control | 85% / 70% | top 93.3% / 95%, batcher 96.7% / 95%, bank 100% / 95% | `make function` |
| Placed setup WNS, bank (SS, 5% OCV) | no worse than -45 ps | +129.6 ps | probe_bank_place_1 |
| Placed setup WNS, batcher | no worse than -45 ps | +15.7 ps | probe_batcher_place_2 |
| Placed setup WNS, top | no worse than -45 ps | +43.5 ps (-18.3 ps with global-route parasitics) | probe_engine_placement, run E |
| SLVT share, bank / batcher / top | at most 28% | 16.0% / 20.5% / 0.0% | scripts/vt_share.tcl on the placed databases |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 54.8% | floorplan logs |
| Cells, bank / batcher / top own | 19,000 / 19,000 / 13,000 planned | 3,341 / 19,018 / 19,806 | synthesis |
| Routed partitions: routing, antenna, DRC, LVS, equivalence, gate-level simulation | pass | pass, bank and batcher | probe_bank_route_2, probe_batcher_route_2 |
| Routed partitions: setup and hold, every mode and corner | met | bank setup +87.2 ps at SS, hold +14.7 ps at FF; batcher setup +24.8 ps, hold +17.6 ps at FF | probe_bank_route_2, probe_batcher_route_2 |
| Routed partitions: clock-pin slew at TT | at most 60 ps | bank 39.6 ps, batcher 18.1 ps | same |
| Routed partitions: static IR drop | 1% each | bank 0.74%, batcher 1.14% (open) | same |
| Routed top, setup and hold | met | not routed | |
| Static IR drop, top | 2% | not run | |
| Flat timing across both levels (placed estimate) | met | setup +23.3 ps at SS; hold -10.5 ps at FF before hold repair | `make flat-timing` (scripts/flat_timing.tcl) |
| Plain channels between partitions | at most 12 um | 10.8 to 10.842 um; 16.158 um from banks 1 and 3 to the reorder buffer | `make channels` |
| DRC, LVS, top | clean | not run | |

The bank is far smaller than its estimate and the top larger; the
specification (section 9) gives the measured counts and the corrected plan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model, macro models and the Murphi protocol models |
| `tb/` | Top-level testbench |
| `tests/` | Own checks (four-state reset simulation) |
| `flow/` | Synthesis settings, SDC by level and mode, OpenROAD stage scripts |
| `scripts/` | SLVT share and floorplan-target checks |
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

`build/` holds every generated file and is not committed.

## Open items

Every check that a full sign-off run fails or cannot run yet is listed in
`signoff/pending`, per level, with its figure and reason: at the partitions
the batcher's IR drop; at the top its clock tree, routing,
GDS, extraction and everything that follows; and the project's own flat
timing, scan shift, clock slew and channel-width checks. The surviving
mutants and why no port shows them are in the test plan (`doc/testbench.rst`,
section 7). The placed top misses by 18.3 ps once global-route parasitics
are used (core reset into the batcher), within the trial target, with the
fix given in its run record.
