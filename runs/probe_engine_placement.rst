..
   ==========================================================================
   probe_engine_placement.rst : top trial placements at the slow corner
   ==========================================================================

==========================================
Top Trial Placement Runs
==========================================

1 Runs
======

The runs below placed the top, ``probe_engine``, with its partitions as
hardened blocks, through ``make top-place`` on four cores. Timing is at SS
(0.63 V, 100 C) with ideal clocks, 5% derates and the locked uncertainties,
from placement parasitics unless stated otherwise. The partitions are timed by
their Liberty, which holds their port budgets, so every figure here rests on
abstracts and typical-only register-file views and is an estimate.

The table lists each run with its inputs and results.

=== ============================ ============== ======== ========= ======== ======= ===========
Run Inputs                       Outline (um)   WNS (ps) TNS (ps)  Hold     Over-   Top cells
                                                                   (ps)     flow
=== ============================ ============== ======== ========= ======== ======= ===========
A   first RTL, placeholder views 539.5 x 318.1  -241.7   -3,190.9  +11.3    n/r     24,456
B   committed RTL, bank and      504.2 x 302.9  -37.7    -37.7     +10.6    n/r     21,668
    batcher views
C   batcher views of depth 17    499.3 x 302.9  -55.2    -55.2     +10.6    0       21,607
C   same, global route           499.3 x 302.9  -289.4   -893.8    +10.7    0       21,607
    parasitics
D   C with the configuration     499.3 x 302.9  -236.6   -3,610.3  +10.6    n/r     21,874
    flops moved to the batcher
=== ============================ ============== ======== ========= ======== ======= ===========

Run C is the current database (``build/probe_engine/8_place.odb``). The
overflow column is the global router's total overflow on M2 to M7 (n/r: not
routed). No run was routed in detail, so no DRC count exists.

2 Run A
=======

The first placement used placeholder abstracts and a netlist of 22,272 cells.
Of 89 failing endpoints, 66 were the batcher's direct west-edge outputs
(``fetch_request``, ``fetch_valid``, ``probe_ready``), 16 were scan ports and
the rest were status and counter paths:

.. code-block:: text

   fetch_request[3] (output)             502.00  516.66  -14.66 (VIOLATED)
   u_counters.event_captured[0]$_SDFF_PN0_/D  858.17  950.53  -92.37 (VIOLATED)
   u_registers.axi_rdata[1]$_SDFFCE_PN0P_/D  1766.09 1789.21  -23.12 (VIOLATED)

The batcher's budget leaves the top 30 ps between its west pins and the
ports, and a port buffer alone took 45 ps. Those nets are now kept free of
port buffers during placement. The scan ports, which stand still in
functional mode, had been given the west-edge budget of 380 ps and are now
given a nominal 100 ps, so that a chain end crossing the die fits.

3 Runs B and C
==============

With the partitions' own views and the committed RTL, one endpoint fails at
placement. It is the probe counter's event register, fed by ``probe_valid``
(380 ps outside) and by the ENABLE and reset gating of ``probe_ready``, and
placed beside the other counters in the north-east corner:

.. code-block:: text

   Startpoint: probe_valid (input port clocked by clk)
   Endpoint: u_counters.event_captured[0]$_SDFF_PN0_
                            -55.2   slack (VIOLATED)

A global route of the same database, which is not saved, shows no overflow
(9.6% of M2 to M7 used) but 26 failing endpoints. Repeaters were sized for
straight wires, while above the partitions only vertical M7 is free for the
top, so west-east nets detour through the spine. The worst are the counter
events (-289 ps), ``probe_ready`` (-87 ps), ``cfg_flush`` into the batcher
(-68 ps), the FETCH_COUNT incrementer (-44 ps) and ``axi_rdata[1]`` from the
batcher's ``flush_busy`` (-21 ps).

4 Run D
=======

Moving the 40 configuration flops into a band above the batcher, after global
placement, left the gates that they drive in the east and doubled every path
through them (WNS -236.6 ps). The move was dropped. An exclusive fence for
the same flops made global placement diverge (GPL-0304).

5 Not run
=========

No clock tree, hold repair, fast corner, detailed route, DRC or IR-drop
analysis was run on the top. The scan flops are swapped but not stitched.

6 Run E
=======

The top RTL was changed for the paths of run C: each counter event passes two
registers, the configuration passes two ``clk`` registers (the second beside
the batcher), the probe and fetch handshakes are gated by two registers of
their own beside the west pins, and the batcher's status outputs are
registered beside it. The flow was rerun unchanged with ``make top-place``.

=================================== ============ ============
Figure                              Run C        Run E
=================================== ============ ============
Cells after synthesis               19,666       19,806
Cells placed                        21,607       21,569
Setup WNS, placement parasitics     -55.2 ps     +43.5 ps
Setup TNS, placement parasitics     -55.2 ps     0 ps
Setup WNS, global-route parasitics  -289.4 ps    -18.3 ps
Setup TNS, global-route parasitics  -893.8 ps    -62.8 ps
Hold WNS (ideal clocks)             +10.6 ps     +10.6 ps
SLVT share                          not measured 0.0%
=================================== ============ ============

The worst path left with global-route parasitics is the core reset from its
single distribution register into the batcher's ``rst_n`` pin:

.. code-block:: text

   Startpoint: u_clock_reset.core_reset_n$_DFF_P_
   Endpoint: u_batcher (rising edge-triggered flip-flop clocked by clk)
                             -18.3   slack (VIOLATED)

A copy of the distribution register beside each partition would remove it.
A trial with ``(* keep *)`` on the copies' nets was synthesized (not placed):
Yosys still merged the five copies with ``bucket_ready``, which has the same
input, so the copies need kept cells or cloning by the flow's repair.
The global route wrote no congestion report. The picture of this run is
committed as the layout picture of the README.
