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

The picture is the placed top level of an earlier run (run E in `runs/probe_engine_placement.rst`), before the east logic band was narrowed:
the batcher in the west column, the four banks in two rows about the spine,
and the reorder buffer's eight register files in the east column.

## Status

The RTL, the testbench and every level's flow to GDS are in. Both
partitions are signed off: `signoff run` gives SIGNOFF PASS for
`probe_bank` and `probe_batcher` on their third routed runs
(runs/partitions_route_3.rst, made with the flow of commit 3f5518e). The top
is routed with no router violation, but has not had its ECO repair, fill,
GDS or signoff run yet, so the design is not signed off. The function
figures come from CI on commit 97abcce.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | testbench run `latency`, and the partitions' signoff runs |
| RTL line and branch coverage | 90% | 100% and 100% at every level | `make function` |
| Mutants caught, all / control | 85% / 70% | top 93.3% / 95%, batcher 96.7% / 95%, bank 100% / 95% | `make function` |
| Bank sign-off | SIGNOFF PASS | PASS: setup +87.2 ps SS, hold +14.7 ps FF, clock slew 39.6 ps, IR 0.74%, DRC 0 | partitions_route_3 |
| Batcher sign-off | SIGNOFF PASS | PASS: setup +21.0 ps SS, hold +17.9 ps FF, clock slew 18.2 ps, IR 0.69%, DRC 0 | partitions_route_3 |
| SLVT share, bank / batcher | at most 28% | 10.5% / 17.9% | scripts/vt_share.tcl on the final databases |
| Scan shift, bank / batcher | every chain | pass (389 + 390, 1,686 + 1,686 flops) | tests/scan on the routed netlists |
| Top, detailed route | no violation | 0 violations, 31,082 cells | probe_engine_route_1 |
| Top, setup and hold (extracted, before ECO) | met | setup -78.8 ps at SS (TNS -110.9 ps), hold -15.0 ps at FF, 72 slew misses | ECO stage report, this commit's flow |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl on the top's global-routed trial |
| Top signoff, flat timing, clock tree across levels, top IR drop, DRC, LVS | pass | not run | |

## Open items

- The top's ECO repair stops on RSZ-0074 (the resizer cannot follow the
  guides of many short nets to every pin), so `flow/probe_engine/settings.tcl`
  turns the top's repair off and the stage only reports its misses. The top
  therefore misses setup by 78.8 ps and hold by 15 ps before sign-off.
- The top's fill, GDS, `signoff run` in both modes, flat timing across both
  levels, the clock-tree check across both levels and the scan shift through
  the top's chains have not been run. Its rows stay in `signoff/pending`.
- `make signoff` and `make handoff` are written but have not been run end
  to end from a clean checkout.
- RTL freeze is not declared: the top has not reached sign-off.
- Hold repair after the top's clock tree adds about 5,900 buffers, part of
  them for misses that a one-corner analysis would not show (the divided
  register clock takes the slow corner's latency at the fast corner when
  both are loaded).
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
| `make signoff` | Every level to GDS, `signoff run` on each, then the own scripts on the routed netlists |
| `make` | The hand-off views of every level under `build/handoff` |

`build/` holds every generated file and is not committed.
