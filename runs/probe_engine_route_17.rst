..
   ==========================================================================
   probe_engine_route_17.rst : global-route repair of the test nets, from
   release run 5's tree stage
   ==========================================================================

=================================================================
Top Run 17: Global-Route Repair of the Test Nets, from Release 5
=================================================================

1 Result
========

Release run 5 (``runs/release_5.rst``), ``make signoff`` from a clean
checkout of commit 3b181a6, left one slew miss at the top, at the input of
the scan-enable repeater ``wire10146`` (390.9 ps at SS against 320 ps),
and the batcher 4.0 ps short of setup at SS. Commit 2437dd3 mends both:

- The global-route stage's design repair frees ``scan_en`` and
  ``test_mode``, so that the test nets are repaired on the global routes
  as every other net is.
- The batcher's trim stage first makes every cell on its paths under 5 ps
  of setup at SS SLVT (``trim_setup_paths``).

This run takes release run 5's databases and reruns from the first stage
that changed:

- The bank is release run 5's, signed off there (SIGNOFF PASS, 27
  passed).
- The batcher is release run 5's routed database, trimmed again with
  ``trim_setup_paths`` 5: 31 cells made SLVT took setup at SS from
  -11.0 ps to +15.1 ps, and hold at FF stayed at +13.4 ps. Pads, finish,
  GDS and views followed by make, and its sign-off run reads SIGNOFF
  PASS, 27 passed: setup +15.1 ps at SS, hold +13.4 ps at FF, 31.0 mW.
- Both partitions' global-route stages, run again with the new script
  from release run 5's tree stage, wrote databases equal to release run
  5's in every instance, master, place and net, so nothing after them
  changes.
- The top is release run 5's to the tree stage (placed from the floorplan
  by the committed flow on release run 5's partitions). From the global
  route on, the stages ran by hand with the commands that make uses, at
  twelve threads, on the batcher's new views; its GDS was made by make.

The top's whole sign-off run (``signoff run signoff/probe_engine.toml
-j 11 --record``, 18:30 to 19:14) reads::

   SIGNOFF PASS probe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +20.2 ps at SS (``result_ready`` into the retire stage), hold
  +4.7 ps at FF (a scan input of ``u_registers.control_table_base``).
- Electrical: no slew, capacitance or fanout miss; the worst slew is
  278.5 ps at SS, at ``u_fetch_buffer.entry[120]``'s scan input.
- Port skew 24.7 ps at SS on ``clk`` (limit 45.5 ps), clock-pin slew
  40.0 ps at TT (limit 60 ps).
- IR drop 1.81% on VDD and 1.79% on VSS, 443 mW at TT on the workload.
- DRC: no judged marker on the 310 of 1,550 windows that the command
  draws; LVS passes.
- Levels: the bank's and the batcher's reports read PASS.

2 Stages
========

=================== =========== =========== ======= =====================
Stage               Setup SS    Hold FF     Slew    Notes
=================== =========== =========== ======= =====================
placement           +14.1 ps                        release run 5
clock tree          +13.6 ps    +8.7 ps             release run 5
global route        -76.3 ps    +18.2 ps            one endpoint, ``u_registers.axi_rdata[0]``
routed, extracted   -19.0 ps    +0.4 ps     0
ECO                 +21.8 ps    +6.6 ps     0       no marker after its first route
trim, pads          +20.2 ps    +4.7 ps             no swap, no pad
=================== =========== =========== ======= =====================

The global-route stage's first repair round found 65 slew misses and
added 292 buffers in 235 nets (release run 5: 63, 284 and 230), and its
second round 14 buffers (release run 5: 11). Its setup and hold figures
equal release run 5's. After detailed routing, the ECO stage read no
slew or capacitance miss (release run 5: two), repaired setup alone
(3 cells added, 94 resized) and wrote::

   eco: after  SS setup WNS    21.8 ps TNS       0.0 ps  SS hold WNS    20.0 ps TNS       0.0 ps  FF hold WNS     6.6 ps TNS       0.0 ps  slew 0  cap 0
   eco: all corners met after repair

Global route took 22 minutes, detailed routing 33 and the ECO stage 21,
with the batcher's sign-off run and partition checks beside them.

3 Own checks
============

The project's own checks ran on the sign-off runs' routed netlists and
extractions of all three levels, as ``make signoff`` runs them
(``CHECKS_SOURCE=routed``):

- Flat timing meets at every corner of both modes: func SS setup
  +15.0 ps and hold +19.2 ps, func TT +146.5 ps and +9.7 ps, func FF
  +214.4 ps and +4.7 ps, scan_shift setup +281.4 ps or more. Run 15 read
  -26.3 ps at func SS on two scan inputs of bank 3.
- Partition budgets: three misses, all at the batcher. ``west_inputs``
  setup 417.9 ps against 410 ps at ``probe_valid`` (run 15: 443.3 ps) and
  ``inner_inputs`` 634.3 ps against 500 ps at ``cfg_table_base[16]`` (run
  15: 585.7 ps), both at SS; ``inner_outputs`` hold -7.5 ps at FF at
  ``disp_slot[1]`` (run 15: +7.2 ps). ``inner_outputs`` setup reads
  484.8 ps against 500 ps at ``order_valid``, so ``idle``, 555.0 ps on run
  15, meets; the west inputs' hold reads +11.2 ps at SS (run 15: -5.5 ps).
  Every bank group meets.
- Clock across levels: skew 160.7 ps at SS over 13,447 sinks (run 15:
  123.4 ps). The top's flops span 507.5 to 668.2 ps, mean 575.8 ps; the
  banks' means 576.6 to 592.6 ps and the batcher's 585.1 ps. 107 clock
  pins exceed 60 ps of slew at SS: 47 at the top and 15 in each bank, at
  its macro clock buffers (worst 201.2 ps).
- Channels: eight plain channels, widest 10.842 um (limit 12 um).
- Scan shift: every chain of every level passes, 13,397 flops in 12
  chains at the top.

- SLVT share of the final databases: bank 9.9%, batcher 17.9%, top 1.0%
  (cap 28%).
- The routed-netlist simulation reads a lookup latency of 8 cycles in
  every bank, the four-state reset check passes, and each check's
  ``-fails`` target rejects its bad input.

The clock and budget misses stand in the pending list with these
figures; flat timing, which missed on run 15, has left it.

4 What was not run
==================

A whole ``make signoff`` from a clean checkout of commit 2437dd3. The
integration notes were not brought to this run's figures.
