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
  optional gaps. The fabric also sends beats for slots that are not filling,
  at random or for a chosen bank and slot. It can hold the first beat of
  each fetch back for a random number of cycles, and it can serve a fetch
  from its page field, so that a fetch with the wrong ``TABLE_BASE`` returns
  a bucket of another table.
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
Fetch page from the probe's base    Interface 2.3, specification 4.1
No fetch for a slot still filling   Interface 2.4
Every fetch serves a probe in use   Specification 2.3
No fetch while beats are owed       Specification 4.1
Fetch held through ``reg_rst_n``    Interface 1, specification 4.1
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
       register reset, and ENABLE cleared with probes queued. After a full
       reset, ``reg_rst_n`` alone with probes waiting for slots at a
       non-zero ``TABLE_BASE`` (section 4.7), printing
       ``old_base_fetches_after_reset`` and ``zero_base_fetches``.
     - R3, S3, TABLE_BASE
   * - reset_min
     - Twelve resets at their minimum length and one cycle longer: core,
       register and full, each falling in one of four cycles of a TABLE_BITS
       write, a FLUSH write or a counter read, from a random state. Registers
       and traffic are checked after each. After a full reset, the reset
       overlap cases of section 4.6, printing ``owed_beats_dropped`` and
       ``fetch_resume_cycles``, and then the refill cases of section 4.9.
     - resets, R4
   * - window
     - The fetch-queue stall of section 4.3. Then the fetch queue and the
       fetch output buffer held full, the window filled behind them, and
       300 probes of one resident key. Every old entry must leave within
       3 x ``WINDOW_DEPTH`` drains, and intake must keep up once the backlog
       has cleared. Then an ascending stream of new buckets with one low
       bucket behind the sweep, counting its wait in fetches. Then the sort
       cases of section 4.1.
     - R5, D1, comparator, models 6.2
   * - registers
     - Reset values, every register under random strobes, offsets 0x00B and
       unmapped addresses, writes to read-only registers, a read in the
       ``reg_clk`` cycle of a write, counters at the read edge in traffic,
       STATUS.IDLE, CLEAR, a pending flush, FLUSH then a new table in the
       same bucket numbers, the three worked keys with TABLE_BASE wrapping,
       and TABLE_BITS 31. Six CLEAR writes in full-rate traffic, each
       followed by a counter check. After a full reset, BEAT_DROP_COUNT read
       three edges after a dropped beat (section 4.8), printing
       ``drop_reads_at_three_edges`` and ``drop_reads_at_two_edges``.
     - S1, S2, S4, counters
   * - drain
     - The full probe buffer and the ascending stream of section 4.4.
       Prints ``starved_probe_drains``.
     - probe buffer, drain bound
   * - fetch_port
     - The fetch output buffer cases of section 4.5: back-pressure, owed
       beats after ``rst_n`` alone, and each reset alone with one and two
       fetches parked in the buffer.
     - fetch buffer, resets

The cases named "models" are the two findings of the Probe Engine Protocol
Models (sections 6.1 and 6.2).

4.1 Sort cases
--------------

The sort cases run at TABLE_BITS 27 and check the order of the window
through the order of fetches, which leave the fetch queue in drain order.
Every case starts from a full reset and a random TABLE_BASE, so the page
sum also meets many operands. Eight new buckets of bank 0 are fetched while
the fabric holds their beats back, so every slot of bank 0 is in use, and a
ninth new bucket of bank 0 (bucket 40) then waits in the directory stage.
The window takes every later probe without a drain. The case first sends p
probes of a filler bucket (41 unless stated), which take window positions 0
to p-1, then its own new buckets. The fetches must come exactly in the
order that section 2.4 of the specification gives: bucket 40, then the
buckets above 40 in ascending order, then those at or below it in
ascending order. An entry at or below 40 waits for the next sweep only
while the head belongs to the current one.

Fill beats have priority over lookups, and a slot is free only once its
probe has looked up, so after the release the fabric sends only the fills
that free the slots the case needs, in fetch order, and then stops. Most
cases end once their fetches are seen, and the next full reset drops the
fills still owed. The bit pairs also complete every fill and check every
result, because a wrong compare away from the insertion point does not
move the new entry but loses or repeats an entry behind it.

The probe in the directory stage keeps its probe-buffer entry while the
drain is stalled, so the window then holds at most 63 entries (section
4.4), and positions 0 to 61 are those that decide an insertion. A new entry
is compared with every entry already in the window, so the k-th bucket of
a case after the first is judged at positions p to p+k-1. The cases are
listed below. The bit pairs judge every bit at every deciding position.
The other kinds start at positions 0, 1, 2, 3, 18, 35, 44, 53, 59, 60 and
61 (chains) or 0, 1, 2, 25, 48, 49, 60 and 61 (groups), with as many
buckets as the window holds, so that every bit and bit group is judged at
the head, in the middle and at the tail of the window.

=================== =========================================================
Kind                Buckets after the first
=================== =========================================================
Bit pairs           62 probes of one bucket fill positions 0 to 61, and one
                    bucket follows that differs from it first in bit b, with
                    the lower bits opposite (bits 1:0 kept off bank 0). For
                    every bit, above and below, with the higher bits all
                    ones or alternating (27 x 4 cases, less the two that
                    coincide at bit 26)
Descending chain    Start at all ones and clear bits 0, 1, 2 and so on, one
                    bit per bucket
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

After a full reset at TABLE_BITS 7 and with the window empty, eleven probes
of buckets 112 to 122 (three in banks 0, 1 and 2, two in bank 3, none
resident) are offered back to back with ``fetch_ready`` held low. They must
be taken in eleven consecutive cycles. Ten fetches fill the fetch output
buffer (two) and the fetch queue (eight), the eleventh probe waits in the
directory stage, and no result may appear in the 200 cycles that follow.
Once ``fetch_ready`` rises, exactly eleven fetches must be taken, for the
eleven buckets in ascending order, each bank filling its slots from 0
upward, and the eleven results must retire in probe order with their
payloads. A flush then empties the directory for the rest of the run.

4.4 Full probe buffer and drain bound
-------------------------------------

Both cases block bank 0 as the sort cases do, with eight held fills and one
more bank-0 probe stalled in the directory stage.

Full buffer. At TABLE_BITS 8, with buckets 5 to 19 of banks 1 to 3
resident, 87 probes are offered behind the stall: hits and misses of the
resident buckets and six new buckets of banks 1 to 3 (121 down to 102) in
descending order. The engine must take 70 or 71 of them: the 64 entries of
the probe buffer, less the one that the stalled probe may still hold, and
the seven stages ahead of allocation. No result may leave while the drain
is stalled. Once the fabric is released, every result must arrive, and the
fetches must be the stalled bucket and then the six new buckets in
ascending order, each exactly once.

Ascending stream. At TABLE_BITS 13, bank 0 is blocked with buckets 8000 to
8028, and the stalled probe is of bucket 0. It drains after the sweep
ends, so the last drained bucket is 0 and the window is empty. Probe P of
bucket 5000 follows, then one probe of each of buckets 1 to 256. Every one
of them is above the last drained bucket and, but for P, below P, so only
the age of P can close the sweep. Every bucket is new, so each drain gives
one fetch in drain order. P must leave within 3 x ``WINDOW_DEPTH`` (192)
drains of its insertion, counted as the fetches from that of bucket 0 to
that of P. Once the result of P has left, no more than 1,024 cycles (eight
fills) may pass without a result until all have left.

4.5 Fetch output buffer
-----------------------

The fetch run starts at TABLE_BITS 8.

Back-pressure. With ``fetch_ready`` held low, twelve probes of new buckets
100 to 111 park ten fetches in the buffer and the queue, and one probe in
the directory stage. FETCH_COUNT must then read 0 and STATUS.OWED 0, and a
beat for the bank and slot of the parked fetch must be dropped, because no
fetch of that slot has been taken at the port. Once ``fetch_ready`` is held
high, the first ten fetches must be taken in ten consecutive cycles and all
twelve in bucket order. Then 60 new buckets (120 to 179), each probed one
to three times in a row, pass with ``fetch_ready`` high 40% of the time and
held low for up to 30 cycles at random. Last, after a flush, 32 new
buckets (200 to 231) fill every slot with ``fetch_ready`` high, and their
fetches must be taken in 32 consecutive cycles. Each part must give every
bucket's fetch exactly once, in bucket order, and the counters are checked
after each.

Stale head. Once two fetches have left and none waits, the buffer's head
shows the first of them again, with ``fetch_valid`` low. After a flush, new
buckets 64 and 65 are probed, and then one more new bucket (66 to 96) each
time a fill completes, so every one of the 32 slots fills while its own
request stands at the head. Once all are filled, a beat for each of the 32
slots must be dropped.

Owed beats. A fill of bucket 240 is stopped at beat 20 and ``rst_n`` alone
is held low for 4 cycles, so 108 beats are owed. Six probes of new buckets
then wait 300 cycles, in which no fetch may be valid at the port and
STATUS.OWED must read 1. The owed beats are then sent with gaps, and the
first fetch must be offered within 8 cycles of the last owed beat. The six
fetches must follow in bucket order.

Resets. Each trial parks one or two fetches in the buffer with
``fetch_ready`` low, so ``fetch_valid`` is high with a transfer pending, and
then asserts one reset alone at its minimum length:

* ``rst_n`` with ``fetch_ready`` held low. ``fetch_valid`` must be low at the
  third edge after the fall. The parked fetches are dropped, so STATUS.OWED
  must read 0 after the reset, and the only fetch that may follow is that
  of a new bucket, whose probe is offered through the end of the reset and
  must be taken at the fifth edge after the rise. The fabric is ready from
  the first cycle after the reset.
* ``rst_n`` with ``fetch_ready`` rising with the reset pin. Fetches taken
  before ``fetch_valid`` falls are owed, so the fabric sends their beats,
  which are dropped, and the fetch of the new bucket must wait for them.
  The fetches must be a prefix of the parked ones, each once, then the new
  bucket.
* ``reg_rst_n`` alone. The fetch port belongs to the core, so ``fetch_valid``
  and ``fetch_request`` must hold through the reset. An AXI write and read
  are offered and ``fetch_ready`` rises in the first cycle after the reset;
  the accesses must be taken at the fourth ``reg_clk`` edge after the rise
  and the parked fetch in the cycle after ``fetch_ready`` rises. The parked
  fetches must leave exactly once, in order, and their probes complete.

4.6 Reset overlap
-----------------

Every case starts from a full reset at TABLE_BITS 6. Probes of 27 new
buckets (0 to 26) are taken, and the fabric accepts their 27 fetches and
holds every beat, so 3,456 beats are owed. The resets below follow.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Resets
     - Pins low together
   * - ``reg_rst_n`` for 8 cycles, then ``rst_n`` for 4 cycles from the
       cycle in which ``reg_rst_n`` rises, or 1 or 2 cycles later
     - none
   * - ``rst_n`` for 4, 5 or 6 cycles, from two cycles after ``reg_rst_n``
       falls to two cycles before it rises
     - 4, 5 or 6 cycles

None of these is a full reset, so the fabric keeps its beats. STATUS.OWED
must read 1 as soon as both domains are out of reset. The registers are
written again and a probe of new bucket 40 is taken, and for 200 cycles no
fetch may be taken and STATUS.OWED must still read 1. The fabric then sends
the owed beats, oldest fill first. Every one must be dropped and counted in
BEAT_DROP_COUNT, the fetch of bucket 40 must be offered within 8 cycles of
the last of them, and the probe must return its result.

Two more cases hold the same fills, assert ``rst_n`` alone so that
STATUS.OWED reads 1, and then hold both pins low in the same 8 cycles, once
falling in a cycle with ``reg_phase`` high and once with it low. This is a
full reset and the fabric is reset with the engine, so STATUS.OWED must
read 0 afterwards, and the fetch of bucket 40 must be taken within 100
cycles of its probe.

4.7 TABLE_BASE across a register reset
--------------------------------------

The run uses TABLE_BITS 11 and TABLE_BASE 0x400FAF4A, and the fabric serves
each fetch from its page field. The probes are hits and misses of 30
buckets, 12 of bank 0 and 6 of each other bank. The fabric takes a fetch in
30% of cycles and sends its first beat 50 to 200 cycles later. Once every
slot of bank 0 is filling and a probe in flight waits for a bucket of bank 0
that has not been fetched, ``reg_rst_n`` is held low for 8 cycles. Each
probe taken before the reset must fetch with TABLE_BASE 0x400FAF4A and
return its result, which the checks of section 3 cover. At least one such
fetch must be taken 100 cycles or more after the reset. The ten fetches that
can wait in the fetch queue and the output buffer leave sooner, so that fetch
was formed after the reset.

In the first case the host writes TABLE_BITS, TABLE_BASE and ENABLE again
and sends 200 more probes of the same buckets. A flush then empties the
directory, and the same traffic is sent and reset a second time. The host
then withdraws the probe that it offered through the reset and writes
TABLE_BITS and ENABLE but not TABLE_BASE, which reads 0. Pages 0 to 2,047
hold another table, and 200 probes of 30 new buckets of that table follow.
Their fetches must carry the bucket number as page, and the probes taken
before the reset must still fetch with 0x400FAF4A.

4.8 Beat drop count
-------------------

One fetch is taken and its 128 beats held, and ``rst_n`` alone is asserted
for 4 cycles. Owed beats are then sent one at a time, or in runs of two to
four, each placed so that it is transferred a chosen number of edges before
the ``reg_clk`` edge that takes a read of BEAT_DROP_COUNT. A read at edge r
must count every beat dropped at edge r-3 or before and none dropped at edge
r. Thirteen reads have a beat dropped at edge r-3. A beat dropped at edge
r-2 or r-1 may be counted or not, and the run notes how many of the reads
with a beat dropped at edge r-2 counted it.

4.9 Refill after a reset in a fill
----------------------------------

Each case starts from a full reset at TABLE_BITS 6 and probes one new
bucket of bank k (bucket 12 + k). The fabric stops its fill after 40 beats,
and a reset at its minimum length follows: ``rst_n`` alone for 4 cycles, or
both pins low together for 8 cycles. Every key of another new bucket of the
same bank (bucket 36 + k) is then probed.

After ``rst_n`` alone the fabric owes 88 beats and STATUS.OWED must read 1.
The fabric holds the owed beats for 40 cycles after the probes are offered
and then sends them. Every one must be dropped, and the new fetch must wait
for the last of them. After the full reset nothing is owed and STATUS.OWED
must read 0. In both cases the new bucket must be fetched exactly once, into
the bank and slot of the stopped fill, so that the slot is known to be
reused. Every probe must then return its result, and the counters are
checked, BEAT_DROP_COUNT included. Both cases run in each of the four banks.

The beat tracker's count for the slot must restart at 0 with the new fetch.
A count left at 40 wraps after 88 beats of the new fill, so its last 40
beats would be dropped and its probes would never look up.

5 Rules the bench fixes
=======================

Where the specification leaves a cycle or an outcome open, the bench uses
the reading below.

* A cycle after a pin changes is counted from the first edge after the
  change, so a pin that falls in cycle f is first sampled at edge f.
* The top's ready and valid outputs are low from the third edge after
  ``rst_n`` falls, ``probe_ready`` and ``fetch_valid`` included, because the
  core logic is in reset in the cycle that follows it and no port may take
  a transfer then (Probe Engine Interface, section 1). These two may rise
  one edge later than the others, because the batcher behind them leaves
  reset one edge later, so a probe offered through the end of a core reset
  is taken at the fifth edge after the rise.
* AXI outputs follow the same rule in ``reg_clk`` edges, and the first AXI
  transfer after ``reg_rst_n`` is at the fourth ``reg_clk`` edge after the
  rise.
* A written ENABLE 0 stops intake within 6 cycles of the write edge.
  TABLE_BITS changes are made with intake paused from before the write until
  6 cycles after it. After ``reg_rst_n``, every probe taken must keep the old
  table size, because ENABLE 0 and TABLE_BITS 0 reach intake in the same
  cycle.
* Every fetch of a probe must carry the TABLE_BASE in force when the probe
  was taken. A probe taken within 6 cycles of a TABLE_BASE write may fetch
  with the value before the write. After ``reg_rst_n``, probes taken until
  ENABLE 0 reaches intake keep the old TABLE_BASE.
* Both reset pins low together for 8 cycles or more are a full reset, and
  the fabric is then reset with the engine. Pins that overlap for 6 cycles
  or fewer are two resets alone, so the fabric keeps the beats it owes. No
  run uses an overlap of exactly 7 cycles, which may act either way. While
  both pins are low the fabric sends no beat.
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
* Fetches taken at the port before ``fetch_valid`` falls in a core reset
  are owed by the fabric. Fetches still in the output buffer are dropped.
* After the last beat owed after a core reset, the next fetch is offered
  within 8 cycles. The specification gives no figure.
* The probe buffer frees an entry at an unspecified point after the drain,
  so a stalled drain may leave the window one entry short of the buffer.
* With the result port held off, a bank takes its 128 credits of probes. It
  may take eight more: the result waiting at the port has already returned
  its credit, and seven probes wait ahead of allocation (input register,
  four-entry skid buffer and two hash stages).

6 Running
=========

``make sim`` builds the bench with Verilator under ``build/tb/``
(``TB_BUILD`` moves it) and runs all twelve runs, and ``sim-NAME`` runs one
(``SEED=N`` picks another seed). Sign-off takes at most twelve runs, so the
cases of sections 4.6 and 4.9 run inside reset_min, those of section 4.7
inside reg_reset and those of section 4.8 inside registers.
``+test=reset_overlap``, ``+test=refill_reset``, ``+test=base_reset`` and
``+test=drop_count`` run each alone. The model of the clock gate cell is
read from the installed ASAP7 platform of the flow. All twelve runs take
about 5.5 s of simulation, 2.7 s of it in the window run (310,023 cycles at
seed 1). A run stops after 30 failures, and port rules are reported once
between resets, so one fault does not hide the rest of a run. The watchdog
ends the window run after 400,000 cycles and every other run after 150,000.
Runs that fail on the current RTL are listed in ``signoff/pending`` with
their cause; none fails now.

7 Surviving mutants
===================

The sign-off mutation runs with the default draw (``signoff run
signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``) leave the
mutants below alive. Each changes nothing that a port shows, for the
reason given, and stays listed here until a test or a proof settles it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Level
     - Mutant
     - Why no port shows it
   * - top
     - ``bank_line_store.sv:32``, the read enable stuck at 1 in the enable
       of macro 5
     - The extra reads change the macro output only in cycles with no
       lookup. The compare register has taken the last lookup's data at
       the edge of the extra read, and its valid is low after it.
   * - bank
     - ``bank_line_store.sv:32``, the write enable of macro 1 stuck at 1 in
       its enable
     - The write pin keeps its own enable, so the change only adds reads,
       as in the row above.
   * - top
     - ``engine_beat_tracker.sv:99``, the clear of slot 8's beat count on
       a new fetch losing its priority over a beat of that slot (reported
       as the clear condition stuck at 0 in the enable of the beat's
       update)
     - It shows only if a beat of the slot is accepted in the cycle in which
       a new fetch of the slot is captured. A beat is accepted only while the
       slot has a fetch outstanding, and the batcher never fetches a slot
       whose fill is incomplete. A core reset or a full reset clears every
       outstanding flag, and beats owed after a core reset are dropped.
   * - batcher
     - ``batcher_allocate.sv:50``, the window-full term of the grant stuck
       at 1
     - The probe in the directory stage keeps its probe-buffer entry, so
       the window never holds more than 63 entries. In the drain run the
       engine takes 70 probes behind a stalled drain: 63 in the window and
       seven ahead of allocation.
   * - batcher
     - ``batcher_directory.sv:268``, the dispatch register load enable
       stuck at 1
     - The dispatch payload changes only while ``disp_valid`` is low, where
       the interface leaves it undefined and nothing stores it.

The earlier list, drawn at a window depth of 17, named two probe-buffer
mutants (``free_map_kept[17]`` inverted and ``returned_map[19]`` stuck at 1)
that no run could reach. With every probe-buffer entry in use, the core
reset and fetch runs now catch them. A comparator mutant of window
position 59 (``differ[18]`` stuck at 0) and a slot-4 mutant of the beat
tracker's count clear were caught by the bit pairs and the stale head case
once those were added.
