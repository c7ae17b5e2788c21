..
   ==========================================================================
   testbench.rst : top-level testbench and test plan
   ==========================================================================

==========================================
Probe Engine Testbench
==========================================

1 Design
========

The testbench ``probe_engine_tb`` drives the top level ``probe_engine``
(instance ``dut``) only through its ports and checks every result against the
reference model ``pe_model_pkg``. It was written from the Probe Engine
Specification, the Probe Engine Interface, the plan review and the findings
of the Probe Engine Protocol Models, without the RTL. The partitions are
tested where they stand, by the same bench with ``dut.u_batcher`` or
``dut.u_bank0`` as the instance under test.

``clk`` runs at the period given by ``+period_ns`` (0.909 ns in sign-off).
``reg_phase`` is high in every other cycle, with a phase chosen by the seed.
Every agent acts once per cycle at the falling edge of ``clk``: inputs set
there are sampled at the next rising edge, and the outputs read there are
those left by the previous rising edge. Transfers, checks and counts are
therefore exact to the cycle. The bench contains these agents:

* a probe source, which offers probes from a queue with optional gaps and
  holds each one until it is taken. Row IDs are a fixed bijection of the
  probe number (multiplied by 0x9E3779B1, then XORed with 0x6A09E667), so
  they are unique and use all 32 bits.
* a flash fabric model, which accepts fetch requests with random or held
  ``fetch_ready`` and returns exactly 128 beats for every accepted fetch, in
  order per bucket, with the request's bank and slot. Beats of different
  buckets are sent oldest first, in strict rotation or at random, with
  optional gaps. The fabric also sends beats for slots that are not filling.
* a result sink with random or held ``result_ready``.
* an AXI4-Lite master that acts once per ``reg_clk`` cycle, with random
  delays on address, data and response, and one write and one read at a
  time.

Every agent drives random address, data, key, row ID, bank, slot and strobe
values on a channel while its valid is low, so a value taken at the wrong
edge shows as a wrong result or register.

A run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. It ends with
``BENCH PASS`` as its last line, or with ``BENCH FAIL`` lines that give the
cycle and the broken rule. A watchdog ends a run that exceeds its cycle limit.

2 Reference model
=================

The package computes the CRC-32C hash of section 2.2 of the specification,
splits it into bucket, line and bank, and gives the expected result of a
probe. It reproduces the check value of "123456789" and the three worked keys
of that section.

A build table is a pure function of a seed, a width and a density, so the
fabric can return any bucket on request. Tuple position p of line l of
bucket b holds, with the given density, a build key whose hash selects bucket
b and line l. The key is found by running the CRC backwards from the wanted
hash over a random high word, and the high word ends in p, so keys in a line
are unique. Hash bits above the table's width are random, so the table stays
consistent for every ``TABLE_BITS`` up to that width. Every other position
holds an empty tuple whose key selects another line of the same bucket. A
table can also hold the three worked keys at positions 0 to 2 of their
lines. The payload of each tuple is a hash of its position.

A payload mask can be XORed into every payload of the table, which gives the
same buckets with the same keys and other payloads. The fabric serves each
fetch with the mask in force when the fetch was taken.

The expected result of a probe is computed when the probe is taken, with the
table size, table and payload mask in force at that moment: a hit with the
payload of the matching tuple, or a miss.

3 Checks in every run
=====================

The rules below are checked in every cycle of every run. Results are checked
in order: misses ahead of a result retire silently, and a result that belongs
to a later probe is reported once, after which the check resumes at it.

=================================== ==========================================
Rule                                Source
=================================== ==========================================
Row ID and payload of every result  Interface 2.5
Results in acceptance order         Interface 2.5
No extra result, none missing       Interface 2.5, checked when idle
Valid and payload held until taken  Interface 1
Ready and valid low in reset        Interface 1, specification 4.1
``bucket_ready`` high out of reset  Interface 2.4
Fetch bank equals bucket bits 1:0   Interface 2.3
Fetch page equals base plus bucket  Interface 2.3, 3
No fetch for a slot still filling   Interface 2.4
Every fetch serves a probe in use   Specification 2.3
No fetch while beats are owed       Specification 4.1
AXI outputs move at reg_clk edges   Interface 2.6
Responses OKAY, none unrequested    Interface 2.6
Write response after the write      Interface 2.6
Intake stopped while ENABLE is 0    Interface 2.2
Counters exact when idle            Interface 3
Counters after a CLEAR in traffic   Interface 3 and 4, section 5 below
=================================== ==========================================

4 Runs
======

The runs are listed below with the cases of the plan review (R1 to R5, S1 to
S4, D1 to D3) that they cover. The expected figures of sign-off come from the
first two.

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - Run
     - Stimulus and checks
     - Covers
   * - workload
     - TABLE_BITS 5, every bucket resident, random hits offered in every
       cycle, sink always ready. Prints ``probe_rate_pct`` and
       ``result_rate_pct`` over the steady window, which must reach 99.
     - throughput, power
   * - latency
     - Isolated probes in every bank (window empty, bucket resident, queue
       empty, sink ready, every earlier probe retired), then the same with
       fills started in the other three banks. Every probe of every bank
       must give the lookup latency of specification section 3, 8 cycles.
       Prints ``lookup_latency_bank0`` to ``bank3``.
     - R2, latency goal
   * - fills
     - TABLE_BITS 8 with a drifting set of 40 buckets, hits and misses, gaps
       on every port, fabric stalls and random interleave, beats for slots
       not filling. BEAT_DROP_COUNT must equal them.
     - D2, D3, errors
   * - interleave
     - Two buckets of bank 0 fetched back to back and returned beat by beat,
       then sixteen buckets of all banks at random, then every key of each.
     - R1
   * - backlog
     - In banks 0 and 3, two fills behind and among 120 probes of a resident
       bucket. Each fill must take its 128 beats in 128 cycles. Then, in
       each bank, 300 probes with the sink ready 40% of the time, and 144
       probes with the sink held off, of which the engine must take 128 to
       136 (section 5).
     - R2, D2, credits
   * - core_reset
     - ``rst_n`` alone in mid-traffic with a probe offered through its end,
       once with a result and a fetch held valid. ``rst_n`` alone during an
       AXI write, which must complete, and STATUS read during a core reset.
       ``rst_n`` alone with 0, 1, 50 and 127 beats of a bucket written, the
       fabric then completing the bucket, and every key of the next bucket
       placed in that slot. Beats for slots with no fetch while nothing is
       owed, then ``rst_n`` alone, after which STATUS.OWED must read 0.
       Then all 32 slots part-filled (1 to 127 beats each) when ``rst_n``
       falls, then a new bucket fetched into every slot, which must cover
       all 32. Last, the generation cases of section 4.2.
     - R3, R4, models 6.1
   * - reg_reset
     - TABLE_BITS written between 5 and 6 while probes are in the hash
       stages. ``reg_rst_n`` alone in traffic with a read response held,
       then an AXI access at the fourth ``reg_clk`` edge. A flush against a
       register reset, and ENABLE cleared with probes queued.
     - R3, S3
   * - reset_min
     - Twelve resets at their minimum length and one cycle longer: core,
       register and full, each falling in one of four cycles of a TABLE_BITS
       write, a FLUSH write or a counter read, from a random state. Registers
       and traffic are checked after each.
     - resets
   * - window
     - The fetch-queue stall of section 4.3. Then the fetch queue held full,
       the window filled behind it, and 300 probes of one resident key.
       Every old entry must leave within 3 x ``WINDOW_DEPTH`` drains, and
       intake must keep up once the backlog has cleared. Then an
       ascending stream of new buckets with one low bucket behind the sweep,
       counting its wait in fetches. Then the sort cases of section 4.1.
     - R5, D1, comparator, models 6.2
   * - registers
     - Reset values, every register under random strobes, offsets 0x00B and
       unmapped addresses, writes to read-only registers, a read in the
       ``reg_clk`` cycle of a write, counters at the read edge in traffic,
       STATUS.IDLE, CLEAR, a pending flush, FLUSH then a new table in the
       same bucket numbers, the three worked keys with TABLE_BASE wrapping,
       and TABLE_BITS 31. Six CLEAR writes in full-rate traffic, each
       followed by a counter check.
     - S1, S2, S4

The cases named "models" are the two findings of the Probe Engine Protocol
Models (sections 6.1 and 6.2).

4.1 Sort cases
--------------

The sort cases run at TABLE_BITS 27 and check the order of the window
through the order of fetches, which leave the fetch queue in drain order.
Every case starts from a flush and a random TABLE_BASE, so the page sum
also meets many operands. Eight new buckets of bank 0 are fetched while the
fabric holds their beats back, so every slot of bank 0 is in use, and a
ninth new bucket of bank 0 (bucket 40) then waits in the drain register.
The window takes every later probe without a drain. The case first sends p
probes of bucket 41, which take window positions 0 to p-1, then its own new
buckets. Once the fabric is released, the fetches must come exactly in the
order that section 2.4 of the specification gives: bucket 40, then the
buckets above 40 in ascending order, then those at or below it in
ascending order. An entry at or below 40 waits for the next sweep only
while the head belongs to the current one.

A new entry is compared with every entry already in the window, so the k-th
bucket of a case after the first is judged at positions p to p+k-1. The
cases are listed below. The first three kinds are started at every
position from 0 to ``WINDOW_DEPTH`` - 2, with as many buckets as the window
holds, so that every bit and bit group is judged at every position that
decides an insertion. The last position never does, because a full window
takes no entry.

=================== =========================================================
Kind                Buckets after the first
=================== =========================================================
Descending chain    Start at all ones and clear bits 0, 1, 2 and so on, one
                    bit per bucket; further chains from position 0 clear the
                    16 bits that end at each of bits 16 to 26
Ascending groups    Start at 0x1555555 (or 0x2AAAAAA) and raise one two-bit
                    group per bucket, clearing every group below it; bucket
                    45 follows where it fits and must be fetched first
Sparse groups       As ascending groups, but clear only one lower group, k
                    groups down, and keep the groups between equal
Two sweeps          Buckets above and at or below 40 in turn, starting above,
                    at positions 0, 3 and 6, so that entries of the next
                    sweep are moved up by later entries of the current one
=================== =========================================================

4.2 Generations across a core reset
-----------------------------------

Both cases start from a full reset at TABLE_BITS 6 and probe one key of
bucket 22 (bank 2), which goes to slot 0 because no slot is resident.

In case A the bucket is fetched and filled, and the result must carry the
table's payload. ``rst_n`` alone is then held low for its minimum of 4
cycles, with no beat owed. With ``fetch_ready`` held low, the same key is
probed again under a new payload mask. For 300 cycles a fetch of bucket 22
into slot 0 must be offered and ``result_valid`` must stay low. Then
``fetch_ready`` rises, the fabric returns the bucket with the new payloads,
and the result must carry the new payload.

Case B is the same, except that ``fetch_ready`` is held low from the first
probe, so the core reset comes while the first fetch waits in the fetch
queue and none of its beats is ever owed. Case B follows case A, so slot 0
still holds the second content of case A. A probe whose generation agreed
before its fill would return that payload ahead of the fill.

4.3 Fetch-queue stall
---------------------

After a full reset at TABLE_BITS 7 and with the window empty, nine probes of
buckets 112 to 120 (three in bank 0, two in each other bank, none resident)
are offered back to back with ``fetch_ready`` held low. They must be taken
in nine consecutive cycles. Eight fetches fill the queue and the ninth probe
waits in the directory stage, and no result may appear in the 200 cycles
that follow. Once ``fetch_ready`` rises, exactly nine fetches must be taken,
for the nine buckets in ascending order, each bank filling its slots from 0
upward, and the nine results must retire in probe order with their
payloads. A flush then empties the directory for the rest of the run.

5 Rules the bench fixes
=======================

Where the specification leaves a cycle or an outcome open, the bench uses
the reading below.

* A cycle after a pin changes is counted from the first edge after the
  change, so a pin that falls in cycle f is first sampled at edge f.
* The top's ready and valid outputs are low from the third edge after
  ``rst_n`` falls. The batcher's outputs (``probe_ready``, ``fetch_valid``)
  are held to the same edge, because the core logic is in reset in the cycle
  that follows it and no port may take a transfer then (Probe Engine
  Interface, section 1). Section 4.1 of the specification lets them fall one
  edge later, and the bench reports that as a failure. They may rise one
  edge later than the top's, so a probe offered through the end of a core
  reset is taken at the fifth edge after the rise.
* AXI outputs follow the same rule in ``reg_clk`` edges, and the first AXI
  transfer after ``reg_rst_n`` is at the fourth ``reg_clk`` edge after the
  rise.
* A written ENABLE 0 stops intake within 6 cycles of the write edge.
  TABLE_BITS changes are made with intake paused from before the write until
  6 cycles after it. After ``reg_rst_n``, every probe taken must keep the old
  table size, because ENABLE 0 and TABLE_BITS 0 reach intake in the same
  cycle.
* A beat is sent no earlier than the cycle after its fetch is taken.
* A read returns the counter as it stands before the read address edge, so
  events at that edge are not included.
* A read response may be valid at the edge that takes the read address. A
  write response comes at a later edge than the write.
* FLUSH may still read 1 after ``reg_rst_n`` when the flush had already
  reached the batcher.
* Unused register bits read 0.
* A probe qualifies for the latency figure only when every earlier probe has
  retired, besides the conditions of section 3 of the specification.
* A CLEAR written in traffic zeroes every event transferred before the edge
  that completes its write, and no event transferred after the edge at
  which its write response turns valid. Events between may fall either
  way, and so may a miss of a probe still in flight, because a miss is
  counted when it retires, which no port shows.
* With the result port held off, a bank takes its 128 credits of probes. It
  may take eight more: the result waiting at the port has already returned
  its credit, and seven probes wait ahead of allocation (input register,
  four-entry skid buffer and two hash stages).

6 Running
=========

``make -f tb/tb.mk sim`` builds the bench with Verilator under
``build/tb/`` and runs all ten runs, and ``sim-NAME`` runs one (``SEED=N``
picks another seed). The model of the clock gate cell is read from the
installed ASAP7 platform of the flow. All ten runs take about 3.5 s of
simulation, more than half of it in the window run. A run stops after 30 failures,
and port rules are reported once between resets, so one fault does not
hide the rest of a run. The watchdog ends the window run after 400,000
cycles and every other run after 150,000. Runs that fail on the current
RTL are listed in ``signoff/pending`` with their cause; none fails now.

7 Surviving mutants
===================

The sign-off mutation runs of commit 50167db (default draw) leave the
mutants below alive. Each changes nothing that a port shows, for the reason
given; none is covered by any run, and each stays listed here until a test
or a proof settles it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Level
     - Mutant
     - Why no port shows it
   * - top
     - ``batcher_probe_buffer.sv:100``, ``free_map_kept[17]`` inverted in
       the free-entry OR
     - The OR changes only with 63 or 64 probe-buffer entries in use. With a
       window of 17, at most about 20 entries are ever in use.
   * - top, bank
     - ``bank_line_store.sv:32``, a line-store enable stuck at 1
     - The extra reads change the macro output only in cycles with no
       lookup; the compare and result registers then hold undefined data
       with their valid low.
   * - top
     - ``engine_beat_tracker.sv:103``, the clear of a slot's beat count on
       a new fetch stuck at 0
     - It shows only if a beat of a slot is accepted in the cycle in which a
       new fetch of the same slot is captured, which needs two fetches of
       one slot outstanding. The batcher never fetches such a slot.
   * - batcher
     - ``batcher_probe_buffer.sv:86``, ``returned_map[19]`` stuck at 1
     - Entries 19 to 63 are never allocated at a window depth of 17, so the
       bit is already 1.
   * - batcher
     - ``batcher_directory.sv:268``, the dispatch register load enable
       stuck at 1
     - The dispatch payload changes only while ``disp_valid`` is low, where
       the interface leaves it undefined and nothing stores it.

The first and fourth rows also show that the probe buffer's 64 entries, set
by its two 64x64 macros, are not all reachable at a window depth of 17, and
that window position 16 never decides an insertion, because a full window
takes no new entry.
