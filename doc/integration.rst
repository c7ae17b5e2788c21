..
   ==========================================================================
   integration.rst : notes for the chip integrator and host software
   ==========================================================================

==========================================
Probe Engine Integration Notes
==========================================

1 Placement in the controller
=============================

The engine is one hard macro, ``probe_engine``, with its west edge facing the
flash-side fabric, its east edge facing the host DMA and its north edge facing
the register bus. The controller carries one engine. The ports and registers
are given in the Probe Engine Interface.

2 Clocks and resets
===================

``clk`` is the 1.1 GHz core clock. The chip's clock controller drives
``reg_phase`` high in every other ``clk`` cycle, in the cycle that ends with
the rising edge of its own divided clock, and the AXI master must run on that
divided clock. ``reg_phase`` is a timed input on ``clk`` and must never stay
high or low for two cycles in functional mode.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
inside. Their minimum lengths are given in section 4 of the Probe Engine
Specification. The fabric must be reset together with a full reset (both
pins low together), because the engine then forgets the beats it is owed.
After ``rst_n`` alone, the fabric must still complete every fetch that it
accepted; the engine drops those beats.

3 Flash fabric
==============

The fabric accepts fetch requests and returns exactly 128 beats for each, in
order within the bucket, tagged with the bank and slot of the request.
Beats of different requests may interleave freely. ``bucket_ready`` is high
whenever the core is out of reset, so the fabric needs no buffering for the
engine's sake.

4 Host software
===============

4.1 Building a table
--------------------

Host software builds each bucket with the hash of section 2.2 of the
specification (CRC-32C of the key in little-endian byte order, initial value
all ones, result inverted). A key goes to bucket hash[31:5] masked to
``TABLE_BITS`` bits and to line hash[4:0]. A line holds eight tuples. A
position that holds no tuple gets a key whose hash selects another line or
bucket. No key value is reserved, so an all-ones key is a valid build key.
The bucket for number B is stored at flash page ``TABLE_BASE`` + B.

4.2 Starting a join
-------------------

The sequence for each build table is:

#. Clear ENABLE and wait until STATUS.IDLE is 1.
#. Write ``TABLE_BITS`` and ``TABLE_BASE``.
#. Write CONTROL.FLUSH and wait until it reads 0, so that buckets of an
   earlier table are not used again.
#. Set ENABLE and stream the probes.

Results arrive in probe order, hits only. The number of misses is
``MISS_COUNT``.

5 Test
======

``test_mode`` holds the register clock gate open, so ``reg_clk`` equals
``clk`` during scan. ``scan_en`` selects shift. The twelve chains and the
level each one passes are given in the interface (section 5.3). The flip-flops
are scan flip-flops at every level, but the chains are not stitched yet, so
their lengths are not fixed.
