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

Release run 6 (`runs/release_6.rst`), `make signoff` from a clean
checkout of commit 9220951, rebuilt every level from RTL. The bank and the
batcher read SIGNOFF PASS. The top's ECO stage met setup at SS by 15.6 ps
and left -2.7 ps of hold at FF to the pad stage, which padded the two
pins with one buffer each. The run was stopped in that stage's detailed
route, so the top of commit 9220951 has no GDS and no verdict, and the own
checks did not run on its layout (open items).

An earlier `make signoff` from a clean checkout of commit 452db5b, whose
build was lost with its machine, read SIGNOFF PASS at every level and
failed only the own checks named on the pending list (`signoff/pending`):
flat timing across both levels, the clock tree across levels and one
partition budget. Its figures are in the same record (section 7). The last
top layout with a kept sign-off record is top run 17
(`runs/probe_engine_route_17.rst`, SIGNOFF PASS, on the flow of commit
2437dd3); the top's rows below that name it give its figures.

Each row names the run that made its figures:

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Probe rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` at depth 64, and the sign-off runs' bench |
| Result rate, steady state | at least 99 per 100 cycles | 100 | testbench run `workload` |
| Lookup latency, banks 0 to 3 | at most 10, equal | 8, 8, 8, 8 | `make sim-latency`, and the sign-off runs' bench (RTL) |
| Drain bound, ascending stream | 3 x 64 drains | 127 drains | testbench run `drain` |
| RTL line and branch coverage | 90% | 100% and 100% at every level | sign-off `--only lock,design,bench,coverage,mutants` |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 95%, batcher 100% / 90%, bank 100% / 95% | probe_engine_route_17 (top), release_6 (partitions) |
| Bank sign-off | SIGNOFF PASS | PASS, 27 passed: setup +6.1 ps SS, hold +3.9 ps FF, clock-pin slew 37.6 ps, port skew 22.7 ps, 80.4 mW, IR 0.74% | release_6 |
| Batcher sign-off | SIGNOFF PASS | PASS, 26 passed: setup +5.4 ps SS, hold +13.5 ps FF, clock-pin slew 23.8 ps, port skew 23.6 ps, IR 0.68%, 31.2 mW | release_6 |
| Top sign-off | SIGNOFF PASS | run 17: PASS, 29 passed: setup +20.2 ps SS, hold +4.7 ps FF, port skew 24.7 ps SS (limit 45.5 ps), clock-pin slew 40.0 ps TT, no slew or capacitance miss (worst slew 278.5 ps at SS, limit 320 ps) | probe_engine_route_17; the make signoff of 452db5b read PASS, 29 passed, +3.1 ps and +5.0 ps; release_6: no verdict |
| Top IR drop | at most 2% per rail | VDD 1.81%, VSS 1.79% | probe_engine_route_17 |
| Top DRC | 0 markers | 0 (judged rules, on the 310 of 1,550 windows that the command draws); LVS pass | probe_engine_route_17 |
| Top power at TT, workload | (reported) | 443 mW | probe_engine_route_17 |
| Flat timing, both levels | met | not met in the make signoff of 452db5b: func SS setup -9.4 ps (TNS -16.9 ps), from `scan_in[10]` and `scan_in[11]` into scan inputs of `u_bank3`; hold met at every corner of both modes (func FF +6.8 ps), shift setup met (SS +278.0 ps). Run 17 met (func SS +15.0 ps) | scripts/flat_timing.tcl, the make signoff of 452db5b and probe_engine_route_17 |
| Clock across levels | skew 45 ps, slew 60 ps | not met: skew 113.9 ps SS; 95 of 16,599 tree pins over 60 ps at SS, the worst 201.2 ps at a bank's macro clock buffer | scripts/clock_tree.tcl, the make signoff of 452db5b |
| Budgets at four placements | within each partition's SDC | not met: 1 miss, the batcher's `inner_inputs` 523.3 ps against 500 ps at SS (`rob_credit[0]`); `probe_inputs` hold -0.3 ps SS and +2.2 ps FF against -40 ps; every bank group met | scripts/partition_budgets.tcl, the make signoff of 452db5b |
| SLVT share, bank / batcher / top | at most 28% | 9.9% / 17.9% / 1.0% | scripts/vt_share.tcl on the final databases of release run 5 (bank) and top run 17 (batcher, top); release run 6 did not reach it |
| Starting utilization, bank / batcher | 53% / 55% | 52.9% / 55.0% | scripts/channels.tcl |
| Plain channels between partitions | at most 12 um | 10.758 to 10.842 um | scripts/channels.tcl, probe_engine_route_17 |
| Outlines | frozen | top 493.938 x 302.940 um, bank 187.488 x 127.440 um, batcher 49.302 x 194.940 um | floorplan, and the outline checks |
| Scan shift, every chain | pass | pass, every chain of every level (13,397 flops in 12 chains at the top) | tests/scan on the routed netlists of run 17 and release run 5 |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

## Open items

- No release run is complete. Release run 6 (`make signoff` from a clean
  checkout of commit 9220951) signed off both partitions and took the top
  through its ECO stage, and was stopped in the pad stage because the
  whole run needs over six hours on this machine. A release run must
  start with that much time left.
- Layouts do not repeat from machine to machine: the batcher's detailed
  route at eight threads read -6.1 ps at SS in release run 6 against
  -10.3 ps in the make signoff of commit 452db5b, from the same global
  route, and the top built on it differed from placement on.
- In release run 6 the top's global-route stage read -115.3 ps at SS at
  `intake_open`, whose next state combines the core port reset from the
  west edge with `u_config.cfg_intake_allowed`, placed beside the
  register block 450 um east. Global placement holds only the registers
  that drive batcher pins beside the batcher, so this path crosses the
  die twice. The ECO stage met setup (+15.6 ps), but the placement is
  left to chance.
- Flat timing across both levels: the make signoff of commit 452db5b
  missed func SS setup by 9.4 ps from `scan_in[10]` and `scan_in[11]`
  into scan inputs of `u_bank3`, across the top's port wire, timed against
  the nominal 100 ps outside the scan ports. Top run 17 met it.
- The flat timing check and the top's own flow reference the port budgets
  to different registers: the sign-off command's SDC helper
  (`at_mean_arrival`) leaves hardened blocks out of the mean only in
  OpenROAD, so in the flat sta session the reference is the register
  nearest the mean over every register of both levels, and in the top's
  flow and sign-off the one nearest the top's own mean. How far apart
  the two lie, and how much of the scan-port miss that explains, was not
  measured.
- Partition budgets: one batcher miss in the make signoff of commit
  452db5b, `inner_inputs` 523.3 ps against 500 ps at `rob_credit[0]`.
- Clock skew across levels: 113.9 ps against 45 ps at SS in the make
  signoff of commit 452db5b, with 95 tree pins over 60 ps of slew, the
  worst 201.2 ps at a bank's macro clock buffer.
- Margins are thin: bank setup +6.1 ps and hold +3.9 ps, batcher setup
  +5.4 ps (release run 6).
- The integration notes (`doc/integration.rst`) give the figures of top
  run 15 and partitions runs 6 and 7 for the pins, the clock entry, IR
  drop, power, the scan chains and the budgets; no complete release run
  has replaced them.
- The tree stage's own hold repair is not capped by the level: in release
  run 6 it stayed at -38.6 ps on one scan input for 1,400 passes, adding
  about one buffer a pass, and took the stage to 39 minutes.
- The finish stage's own report reads hold misses (-108.6 ps at SS,
  -197.3 ps at FF on run 17, and the same on release run 5) that the trim
  stage, flat timing and sign-off do not see. The cause was not traced.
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
