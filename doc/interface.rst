..
   ==========================================================================
   interface.rst : ports, registers and partition interfaces
   ==========================================================================

==========================================
Probe Engine Interface
==========================================

1 Conventions
=============

Every stream is valid/ready. A transfer happens at a rising edge of ``clk``
at which both valid and ready are high. A source holds valid and its payload
stable until the transfer, except that a reset may withdraw it. Every output
of the engine comes from a register, or from registers through one gate. Every ready and valid output of the
engine is low while the logic behind it is in reset.

Times are in cycles of ``clk`` (909 ps) unless stated otherwise. Cycle n is
the clock period that ends with edge n. A transfer "in cycle n" is sampled at
the edge that ends cycle n.

2 Top-level ports
=================

The top level, ``probe_engine``, has the ports below. Widths are in bits.

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table below.

=============== ===== ===== ==========================================================
Port            Dir   Width Function
=============== ===== ===== ==========================================================
``clk``         in    1     Core clock, 909 ps
``rst_n``       in    1     Core reset, active low, asynchronous to ``clk``
``reg_rst_n``   in    1     Register reset, active low, asynchronous to ``clk``
``reg_phase``   in    1     High in the ``clk`` cycle that ends with a ``reg_clk`` edge
``scan_en``     in    1     Scan shift enable
``test_mode``   in    1     Test mode; holds the ``reg_clk`` gate open
``scan_in``     in    12    Scan chain inputs
``scan_out``    out   12    Scan chain outputs
=============== ===== ===== ==========================================================

``reg_phase`` must be high in exactly every other ``clk`` cycle while the
engine runs. In functional mode ``scan_en`` and ``test_mode`` are low.
Scan chain k of the top passes through the partition given in section 5.

2.2 Probe input (west edge)
---------------------------

One probe is a 64-bit key and a 32-bit row ID.

================= ===== ===== ===============================================
Port              Dir   Width Function
================= ===== ===== ===============================================
``probe_valid``   in    1     Probe offered
``probe_ready``   out   1     Probe accepted at this edge if valid is high
``probe_key``     in    64    Probe key
``probe_row_id``  in    32    Row ID, returned with the result
================= ===== ===== ===============================================

``probe_ready`` is low while the core is in reset, while ``ENABLE`` is 0,
while a flush is pending, while a new ``TABLE_BASE`` waits to take effect
(section 3), and while the batcher's intake is full. It may fall at any
edge; a probe offered while it is low simply waits.

A register write reaches intake at the third ``clk`` edge after the
``reg_clk`` edge at which the register is written (section 2.6). A probe
accepted up to two ``clk`` edges after that edge still uses the old
``TABLE_BITS``, and after ENABLE is written 0 or FLUSH is written 1,
intake stops from the third edge. A probe taken before then is ahead of the flush.

2.3 Bucket fetch (west edge)
----------------------------

The engine asks the flash-side fabric for a bucket with one fetch request.

================== ===== ===== ==============================================
Port               Dir   Width Function
================== ===== ===== ==============================================
``fetch_valid``    out   1     Fetch request offered
``fetch_ready``    in    1     Fabric accepts the request
``fetch_request``  out   64    Request word, format below
================== ===== ===== ==============================================

The request word holds the fields below.

============ ======= ========================================================
Bits         Field   Content
============ ======= ========================================================
[31:0]       page    Flash page of the bucket, ``TABLE_BASE`` + bucket number
[58:32]      bucket  Bucket number (27 bits)
[61:59]      slot    Slot of the bank that receives the bucket
[63:62]      bank    Bank that receives the bucket (bucket number bits [1:0])
============ ======= ========================================================

The page field is a 32-bit sum and wraps. The fabric must return exactly 128
beats for every accepted request, with ``bucket_bank`` and ``bucket_slot``
equal to the request's bank and slot.

2.4 Bucket data (west edge)
---------------------------

================== ===== ===== ==============================================
Port               Dir   Width Function
================== ===== ===== ==============================================
``bucket_valid``   in    1     Beat offered
``bucket_ready``   out   1     Beat accepted
``bucket_data``    in    256   Two tuples
``bucket_bank``    in    2     Bank of the bucket
``bucket_slot``    in    3     Slot of the bucket
================== ===== ===== ==============================================

``bucket_ready`` is high whenever the core is out of reset. It depends on no
bank and on no other input. A bucket is 128 beats in tuple order. Beat b
(0 to 127) carries line b/4, tuples 2(b mod 4) and 2(b mod 4)+1. In each beat
the even tuple is in bits [127:0] and the odd tuple in bits [255:128]. In
each tuple the key is in the low 64 bits and the payload in the high 64 bits.
Beats of one bucket come in order. Beats of different buckets may interleave
in any way, in one bank or in several.

A beat is dropped, and counted in ``BEAT_DROP_COUNT``, when:

* its bank and slot have no fetch outstanding (no accepted fetch for that
  bank and slot whose 128 beats have not all arrived), or
* a core reset alone has left beats owed by the fabric (section 4 of the
  specification), in which case every beat is dropped until the count of
  owed beats is zero.

2.5 Result output (east edge)
-----------------------------

================== ===== ===== ==============================================
Port               Dir   Width Function
================== ===== ===== ==============================================
``result_valid``   out   1     Result offered
``result_ready``   in    1     Host accepts the result
``result_row_id``  out   32    Row ID of the probe
``result_payload`` out   64    Payload of the matching build tuple
================== ===== ===== ==============================================

One result is returned for every probe whose key equals the key of a tuple in
the line that the probe's hash selects, in the bucket that the probe's hash
selects. Results leave in the order in which their probes were accepted.
Probes that miss produce no result and are counted in ``MISS_COUNT``. Keys in
one bucket are unique; where a line holds a key twice, the payload returned
is undefined.

No key value is reserved. A tuple position that holds no build tuple must
hold a key whose hash selects another line or another bucket (an empty
tuple). Such a key can never equal a probe key that reaches the line.

2.6 Register interface (north edge)
-----------------------------------

An AXI4-Lite slave with a 12-bit address and 32-bit data, on ``reg_clk``.
Every AXI input is sampled, and every AXI output changes, only at ``reg_clk``
edges. ``axi_awprot`` and ``axi_arprot`` are not present: the engine has no
protection levels.

================== ===== ===== ==============================================
Port               Dir   Width Function
================== ===== ===== ==============================================
``axi_awvalid``    in    1     Write address valid
``axi_awready``    out   1     Write address ready
``axi_awaddr``     in    12    Write address (byte)
``axi_wvalid``     in    1     Write data valid
``axi_wready``     out   1     Write data ready
``axi_wdata``      in    32    Write data
``axi_wstrb``      in    4     Write byte strobes
``axi_bvalid``     out   1     Write response valid
``axi_bready``     in    1     Write response ready
``axi_bresp``      out   2     Write response, always OKAY (0)
``axi_arvalid``    in    1     Read address valid
``axi_arready``    out   1     Read address ready
``axi_araddr``     in    12    Read address (byte)
``axi_rvalid``     out   1     Read data valid
``axi_rready``     in    1     Read data ready
``axi_rdata``      out   32    Read data
``axi_rresp``      out   2     Read response, always OKAY (0)
================== ===== ===== ==============================================

The slave takes one write and one read at a time. Write address and data may
arrive in either order or together. The register is written at the
``reg_clk`` edge after the later of the two handshakes, which is the edge at
which ``axi_bvalid`` rises. Address bits
[1:0] are ignored. Byte strobes select the bytes written. A write to an
address that holds no writable register is taken and ignored, with an OKAY
response. A read of an address that holds no register returns 0. The ready
outputs are low while the register domain is in reset.

3 Registers
===========

The registers are listed below with their byte offsets and reset values.
The counters take their reset value at a core reset and keep their counts
through a register reset alone. The writable registers take theirs at a
register reset.

====== =================== ==== ===== ==================================================
Offset Name                Type Reset Content
====== =================== ==== ===== ==================================================
0x000  ``CONTROL``         RW   0     [0] ENABLE, [1] FLUSH, [2] CLEAR
0x004  ``TABLE_BITS``      RW   0     [4:0] log2 of the bucket count
0x008  ``TABLE_BASE``      RW   0     [31:0] flash page of bucket 0
0x00C  ``STATUS``          RO   --    [0] IDLE, [1] FLUSH_BUSY, [2] OWED, [3] CORE_RESET
0x010  ``PROBE_COUNT``     RO   0     Probes accepted
0x014  ``RESULT_COUNT``    RO   0     Results transferred
0x018  ``MISS_COUNT``      RO   0     Probes retired without a match
0x01C  ``FETCH_COUNT``     RO   0     Fetch requests transferred
0x020  ``BEAT_DROP_COUNT`` RO   0     Beats dropped
====== =================== ==== ===== ==================================================

Register bits that the table does not list read 0, and writes to them are
ignored.

``CONTROL``
   ENABLE lets the engine accept probes. Writing 1 to FLUSH asks for a
   directory flush (section 4); FLUSH reads as 1 while the flush is pending.
   Writing 1 to CLEAR zeroes the five counters; CLEAR reads as 0.

``TABLE_BITS``
   The bucket number is hash bits [31:5] masked to the low ``TABLE_BITS``
   bits. Values from 27 to 31 all give the full 27 bits. Each accepted probe
   keeps the value that was in force in the cycle in which it was accepted.

``TABLE_BASE``
   Added to the bucket number to form the page field of a fetch request.
   Each accepted probe fetches with the value in force when it was
   accepted, as with ``TABLE_BITS``. The batcher holds its own copy of
   ``TABLE_BASE``, which follows the register only while the engine is idle
   (no probe in flight, and intake closed for four cycles). While the
   register differs from that copy, after a write of ``TABLE_BASE`` or after
   a register reset alone, intake takes no probe. A probe accepted before
   the new value reaches intake (section 2.2) still fetches with the old
   value. Intake opens again a few cycles after the probes in flight have
   retired, so a write of ``TABLE_BASE`` in traffic stops intake until the
   engine is idle and leaves the fetches already owed unchanged.

``STATUS``
   IDLE is 1 when no accepted probe is in flight. A probe is in flight
   from its acceptance until it retires as a miss or its result is
   transferred. IDLE reads 0 for a read whose address is taken two or more
   ``clk`` edges after a probe is accepted, while that probe is in flight.
   FLUSH_BUSY is 1 while a
   flush is pending. OWED is 1 while beats owed after a core reset are being
   dropped. CORE_RESET is 1 while the core is in reset.

Counters
   Each is 32 bits, counts events of the core on ``clk``, wraps, and is
   also cleared by CONTROL.CLEAR. A count is updated at the second ``clk``
   edge after the edge of its event (the transfer, or the retirement for
   ``MISS_COUNT``), so a read returns the count of the events at least
   three ``clk`` edges before the ``reg_clk`` edge at which the read address
   is taken. An event counted in the same cycle as the clear is lost.

4 Requests that meet
====================

The outcome where two requests meet on one address or resource is given
below.

================================= ===========================================
Case                              Outcome
================================= ===========================================
Fill beat and lookup on one bank  The beat is written; the lookup waits one
                                  cycle. ``bucket_ready`` stays high.
Two probes of one bucket          Both hit the same resident copy; results
                                  leave in probe order.
Probe of a bucket being filled    The probe waits in its bank queue until the
                                  128th beat is written, then looks up.
Allocation against release        A slot released in cycle n is free for
                                  allocation from cycle n+1. A slot whose
                                  count is still above zero is never taken.
Two allocations in one bank       One per cycle, in window order.
AXI write against counter update  Events before the edge that completes the
                                  CLEAR write are zeroed; events from the edge
                                  at which its response becomes valid are
                                  counted; events between may go either way.
AXI write against flush           A second FLUSH written while one is pending
                                  is ignored.
ENABLE cleared with probes queued Probes already accepted complete and return
                                  their results. Only intake stops.
TABLE_BITS written in traffic     Probes accepted before the write reaches
                                  intake (section 2.2) use the old value,
                                  later ones the new value.
Simultaneous read and write       Independent; a read of a register in the
                                  reg_clk cycle of its write returns the old
                                  value.
================================= ===========================================

5 Partition interfaces
======================

The two hardened partitions have the ports below. ``rst_n`` at a partition is
the core reset after the top's synchronizer and one distribution register,
active low and synchronous to ``clk``. The banks take the distributed reset
(``core_reset_n``). The batcher takes ``batcher_reset_n``, a register of its
own with the same input, which falls and rises in the same cycle as
``core_reset_n``. Dispatch, fill and result signals are registered on both
sides of each partition boundary.

5.1 ``probe_batcher``
---------------------

==================== ===== ===== ===============================================
Port                 Dir   Width Function
==================== ===== ===== ===============================================
``clk``              in    1     Core clock
``rst_n``            in    1     Synchronous core reset, active low
``cfg_enable``       in    1     ENABLE, registered at the top
``cfg_table_bits``   in    5     TABLE_BITS, registered at the top
``cfg_table_base``   in    32    TABLE_BASE, registered at the top
``cfg_flush``        in    1     One-cycle flush request
``flush_busy``       out   1     Flush pending
``idle``             out   1     No probe in the batcher
``fetch_hold``       in    1     No fetch may be issued (owed beats)
``probe_valid``      in    1     From the top port, gated by ``intake_open``
``probe_ready``      out   1     To the top port, gated by ``intake_open``
``probe_key``        in    64    From the top port
``probe_row_id``     in    32    From the top port
``fetch_valid``      out   1     To the top's fetch output buffer
``fetch_ready``      in    1     Registered ready of the fetch output buffer
``fetch_request``    out   64    To the top's fetch output buffer
``order_valid``      out   1     One per accepted probe, in acceptance order
``order_bank``       out   2     Bank of that probe
``disp_valid``       out   1     Probe dispatched
``disp_bank``        out   2     Bank
``disp_key``         out   64    Key
``disp_row_id``      out   32    Row ID
``disp_line``        out   5     Line
``disp_slot``        out   3     Slot in the bank
``disp_gen``         out   1     Fill generation of the slot
``disp_rob_addr``    out   7     Entry in the bank's reorder-buffer slice
``release_valid``    in    4     One per bank: a lookup of that bank finished
``release_slot``     in    12    Slot of each bank's release, 3 bits a bank
``rob_credit``       in    4     One per bank: an entry of that slice retired
``scan_en``          in    1     Scan shift enable
``test_mode``        in    1     Test mode
``scan_in``          in    2     Scan chain inputs
``scan_out``         out   2     Scan chain outputs
==================== ===== ===== ===============================================

The dispatch, order and fetch payloads are undefined while their valid is
low.

At the top, ``probe_valid`` into the batcher and ``probe_ready`` out of the
engine are both ANDed with ``intake_open``. This register beside the west
pins is high when the core is out of reset and ``cfg_enable`` is 1, and it
changes in the same cycle as ``cfg_enable``. The batcher's fetch requests
leave through the top's two-entry fetch output buffer beside the west pins.
The batcher's ``fetch_ready`` is the buffer's registered ready, high while
the buffer holds fewer than two requests, so the fabric's ``fetch_ready``
reaches the batcher only through that register.

``cfg_enable`` and ``cfg_table_bits`` pass through the same two ``clk``
registers from the register block, so a change reaches the batcher's input
register in the same cycle for both.

5.2 ``probe_bank``
------------------

==================== ===== ===== ===============================================
Port                 Dir   Width Function
==================== ===== ===== ===============================================
``clk``              in    1     Core clock
``rst_n``            in    1     Synchronous core reset, active low
``disp_valid``       in    1     Probe for this bank
``disp_key``         in    64    Key
``disp_row_id``      in    32    Row ID
``disp_line``        in    5     Line
``disp_slot``        in    3     Slot
``disp_gen``         in    1     Fill generation
``disp_rob_addr``    in    7     Entry in the bank's reorder-buffer slice
``fill_valid``       in    1     Fill beat for this bank
``fill_slot``        in    3     Slot of the beat
``fill_data``        in    256   Two tuples
``result_valid``     out   1     Lookup finished
``result_hit``       out   1     A tuple matched
``result_rob_addr``  out   7     Entry in the slice
``result_row_id``    out   32    Row ID
``result_payload``   out   64    Payload of the matching tuple, 0 on a miss
``release_valid``    out   1     Lookup of a slot finished
``release_slot``     out   3     Slot
``scan_en``          in    1     Scan shift enable
``test_mode``        in    1     Test mode
``scan_in``          in    2     Scan chain inputs
``scan_out``         out   2     Scan chain outputs
==================== ===== ===== ===============================================

The bank has no ready outputs. The batcher's reorder-buffer credits bound the
probes in a bank to 128, the depth of its queue, and fill beats always have
priority at the line store. ``release_valid`` is high in the same cycle as
``result_valid``. The other result and release outputs are undefined while
``result_valid`` is low.

5.3 Scan chains at the top
--------------------------

``scan_in[k]`` and ``scan_out[k]`` of the top connect as below. Each level
stitches its own chains by placement, two to a level, and the top's ports
reach the partitions' chains directly. The lengths are those of the routed
netlists of top run ``probe_engine_route_9`` and partitions run
``partitions_route_4``, read by the scan shift simulation. Every scan
flip-flop has an inverted output, so a chain inverts when its length is
odd.

========== ============================ =========== =========
Chains     Connected to                 Flops       Inverts
========== ============================ =========== =========
1:0        Top-level registers          2,387 each  yes
3:2        ``u_batcher`` chains 1:0     2,690 each  no
5:4        ``u_bank0`` chains 1:0       389, 390    yes, no
7:6        ``u_bank1`` chains 1:0       389, 390    yes, no
9:8        ``u_bank2`` chains 1:0       389, 390    yes, no
11:10      ``u_bank3`` chains 1:0       389, 390    yes, no
========== ============================ =========== =========

The longest chain holds 2,690 flops, so one load takes 13.45 us at the
5 ns shift clock. No chain ends on the first stage of a synchronizer.
