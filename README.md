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

The picture is the routed top level of run 8 (`runs/probe_engine_route_8.rst`),
drawn by `make picture` from its final database: the batcher in the west
column, the four banks in two rows about the spine, and the reorder buffer's
eight register files in the east column. The partitions are drawn as their
abstracts; supply wiring is hidden.

## Status

Every level is signed off: `signoff run` gives SIGNOFF PASS for the top
`probe_engine` (run 8, runs/probe_engine_route_8.rst, flow of commit
794a7d5) and for `probe_bank` and `probe_batcher` (runs/partitions_route_3.rst,
flow of commit 3f5518e). Two of the project's own checks still fail, flat
timing across the levels and the clock tree across the levels; they are
listed under open items and in `signoff/pending`. RTL is frozen
(specification, section 11), with the outlines fixed: top 493.938 x 302.940
um, bank 187.488 x 127.440 um, batcher 49.302 x 120.150 um. Two RTL changes
since the freeze, each with the report that called for it, are listed
there: the west port registers kept apart from the distributed reset
register, and a reset register of its own for the batcher.

Run 8 was made in the working build from run 7's routed database, by the
ECO stage and the new threshold trim stage run directly, then the final
report stage and a whole sign-off run (SIGNOFF PASS, 29 passed). Its one
miss in run 7, hold at FF from the `fetch_ready` port to the batcher, now
meets by 0.15 ps with setup +2.3 ps at SS: the ECO stage trades regular
hold buffers for SLVT ones, and the trim stage chooses the threshold
flavours of the path's cells by timing every combination one corner a
session, as sign-off does.

The release run (runs/release_3.rst) rebuilt every level from a clean
clone of commit 794a7d5, run 8's flow, with `make signoff` and `make` in
220 minutes: SIGNOFF PASS at all three levels, with run 8's figures to the
last digit, the own checks as above (flat timing and the clock tree
across the levels fail, the rest pass), and the hand-off folder of every
level (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of both
modes). Later commits changed only records, documents, the pending list
and the layout picture.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload`, and the signoff runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and the signoff runs' bench |
| RTL line and branch coverage | 90% | 100% and 100% at every level | `make function`, and the signoff runs |
| Mutants caught, all / control | 85% / 70% | top 93.3% / 95%, batcher 96.7% / 95%, bank 100% / 95% | `make function` |
| Bank sign-off | SIGNOFF PASS | PASS: setup +87.2 ps SS, hold +14.7 ps FF, clock slew 39.6 ps, IR 0.74%, 80.0 mW | partitions_route_3, again in release_2 and release_3 |
| Batcher sign-off | SIGNOFF PASS | PASS: setup +21.0 ps SS, hold +17.9 ps FF, clock slew 18.2 ps, IR 0.69%, 25.6 mW | partitions_route_3, again in release_2 and release_3 |
| Top sign-off | SIGNOFF PASS | PASS, 29 passed: setup +2.3 ps SS and hold +0.15 ps FF, both on fetch_ready into the batcher (run 7: hold -5.3 ps) | probe_engine_route_8, again in release_3 |
| Top slew and capacitance | within the limits | 0 pins over at every corner | probe_engine_route_8 |
| Top IR drop | at most 2% per rail | VDD 1.80%, VSS 1.78% | probe_engine_route_8 |
| Top DRC | 0 markers | 0 (258 rules, on the 310 of 1,550 windows that the command draws) | probe_engine_route_8 |
| Top, router markers after ECO | 0 | 0 | probe_engine_route_8 |
| Top power at TT, workload | (reported) | 434.2 mW | probe_engine_route_8 |
| Port skew, register clock-pin slew | signoff's limits | pass: port skew 27.4 ps SS, clock-pin slew 51.5 ps TT (at result_row_id[5], which kept its leaf) | signoff clocks check, probe_engine_route_8 |
| Flat timing, both levels | met | not met: func SS setup -40.2 ps, TNS -3,248 ps (fetch_ready into the batcher; run 7: -29.3 ps); hold met at every corner in both modes (run 7: -2.4 ps FF); TT met | scripts/flat_timing.tcl, probe_engine_route_8 |
| Clock across levels | skew 45 ps, slew 60 ps | not met: skew 152.7 ps SS, partitions' mean flops 16 to 45 ps after the top's; slew 135.0 ps at a bank's macro clock buffer input, 220 pins over 60 ps | scripts/clock_tree.tcl, probe_engine_route_8 |
| SLVT share, bank / batcher / top | at most 28% | 10.5% / 17.9% / 0.7% | scripts/vt_share.tcl on the final databases (top of run 8) |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 54.8% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl on the top's final database of run 8 |
| Top outline | about 1.6:1 | 493.938 x 302.940 um, 1.63:1 | floorplan |
| Scan shift, every chain | pass | pass, every chain of every level (11,129 flops in 12 chains at the top) | tests/scan on the routed netlists of run 8 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- Flat timing: `fetch_ready` into the batcher's fetch queue misses setup
  by 40.2 ps at SS (TNS -3,248 ps), where the top's sign-off with the
  partitions' models reads +2.3 ps. Flat timing takes the input's
  reference from the mean of every flop of both levels (549.2 ps against
  the top's 532.5 ps), and derates the batcher's cells by 5%, which its
  model, written without derates, leaves to the top. The path's window
  at the top is about 4 ps of setup at SS: the batcher's clock feed
  arrives 171 ps before the reference register at SS but 21 ps before it
  at FF. Widening it belongs to the top's tree (the partition feeds
  balanced at both corners), the models (written with the data derate)
  and the batcher's own input path. Until then the top's sign-off meets
  this path with 0.15 ps of hold and 2.3 ps of setup to spare.
- Clock across levels: skew 152.7 ps at SS, the top's own flops spread
  over 152.8 ps (437.3 to 590.1 ps); 220 tree pins at SS are over 60 ps of
  slew, the worst (135.0 ps) at the inputs of a bank's macro clock
  buffers, which hang on the bank's root clock net. The bank's tree needs
  a driver of their own for them.
- The ECO stage reads its SDC before its extraction, so its port budgets
  take their reference register from estimated wires; on `fetch_ready`
  its figures differ from sign-off's by 7 to 10 ps. The trim stage, which
  reads the extraction first, stands behind it.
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
