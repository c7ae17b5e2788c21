..
   ==========================================================================
   protocol_models.rst : Murphi models of the slot protocol and directory
   ==========================================================================

==========================================
Probe Engine Protocol Models
==========================================

1 Models
========

Two Murphi models check the slot protocol of the probe engine before its
RTL. Both are checked with rumur, and ``make -f model/model.mk model`` runs
them outside CI.

``model/slot_protocol.m`` describes the protocol as messages between the
batcher, the flash-side fabric, the top's beat tracker and one bank: probe
intake, the directory step with dispatch, fetch, fill beats, the bank's
generation flip at the last beat, lookup, release, retirement, the directory
flush, the core reset alone (``rst_n``) and the full reset. Messages take
effect in any order that the channels allow, and the batcher may take its
waiting probes in any order, so every drain order of the sort window is
included. A message that the receiving state does not expect stops the
check with an error.

``model/directory_pipeline.m`` describes the batcher, crossbar, two banks
and reorder buffer cycle by cycle, as the Probe Engine Specification gives
them in sections 2.3 to 2.7 and 3. One rule is one clock cycle. The
environment chooses in every cycle whether a probe arrives and for which
bucket, whether the fabric accepts the queued fetch, which outstanding fill
sends a beat, and whether the host takes a result. Bank 0 follows the west
bank path and bank 1 the east bank path of the lookup-latency table. The
model holds the allocation stage, window insertion, the sort window with its
sweep and age fields, the drain, the directory stage, the dispatch
register, the fetch queue, the dispatch and fill spines, the bank input
register, the bank queue with its generation wait, the line-store read,
compare and result registers, the release path, the return spine, the
reorder-buffer write register and macro write, the order queue, in-order
retirement and the credit return.

2 Sizes
=======

Each model is kept at the smallest size at which requests collide. The
sizes and the design values they stand for are listed below.

========================== ============== ============== ============
Quantity                   Design         Slot protocol  Pipeline
========================== ============== ============== ============
Banks                      4              1              2
Slots per bank             8              2              1
Buckets                    2\ :sup:`27`   3              3
Probes in flight           512            3              4 (and 3)
Beats per fill             128            2              2
Fetch queue entries        8              1              1
Reorder-buffer slice       128            none           2
Bank queue entries         128            3              2
Window depth               64             none           2
Core resets in one run     any            up to 2        none
========================== ============== ============== ============

Two beats per fill are enough to give a half-filled slot and interleaved
fills. In the pipeline model buckets 0 and 1 share the one slot of bank 0
and bucket 2 is on bank 1. The sweep of the window can only close with four
probes in flight, and at four probes the liveness pass takes about ten
minutes, so the pipeline model is run twice: at four probes without the
liveness properties and at three probes with them.

3 Checks
========

The properties checked by both models are listed below.

=========== ==================================================================
Property    Check
=========== ==================================================================
Ownership   A slot is taken for a new bucket only when no probe refers to it,
            and every reference count equals the number of probes that were
            dispatched to its slot and whose release has not arrived.
Data        A lookup reads a slot only when every word of the slot was
            written by the fill that its own allocation requested, and never
            during a fill.
Order       Beats are written at the position they carry, and results retire
            in acceptance order.
Progress    No reachable state is stuck, and from every reachable state each
            probe can retire (rumur liveness).
=========== ==================================================================

The slot protocol model also checks that the fabric is never asked for a
slot whose previous fill is still owed, that a beat outside the drop after a
core reset always has a fetch outstanding, that no beat of an earlier fill
reaches the bank, that the owed count equals the beats still to come, that
a flush ends with the fetch queue empty, and that a flush and the drop of
owed beats always end.

The pipeline model also checks that neither the fetch queue nor a bank
queue overflows, that a reorder-buffer entry is never allocated or written
while it holds another probe, that the order queue holds the bank of every
accepted probe in acceptance order, that the window head never falls within
a sweep, that no probe waits in the window for 3 x ``WINDOW_DEPTH`` drains,
and that every release reaches the batcher before its probe retires.

Cover properties make each run fail unless it reaches the collisions it is
meant to test, among them a resident slot taken for another bucket, a drain
stalled with every slot referenced, a probe waiting on a half-filled slot,
fills of two slots interleaved, owed beats dropped while a new fetch waits,
a hit and a release on one slot in one cycle, a lookup held by a fill
write, an allocation stalled on credits, a retirement waiting for an older
probe, and a sweep closed by a saturated entry.

4 Rules fixed by the models
===========================

The specification leaves the rules below open. The models use the choice
given here, and the RTL must follow the same choice.

#. On a core reset the generation bit of every slot returns to 0 in the
   batcher and in every bank. A flush keeps the generations.
#. The fetch-queue stall of section 2.3 is made at the directory stage. A
   probe in the directory stage, hit or miss, is held while the fetch queue
   is full at the start of the cycle, and the drain stalls behind it. A
   fetch leaving the queue in the same cycle does not free its entry for
   that cycle.
#. A release reaches the batcher one register after the bank result
   register. The count falls at the end of that cycle, and the directory
   stage reads the count as it stood at the start of the cycle.
#. A credit reaches the batcher one register after its retirement.
#. The sweep ends in a cycle in which the window head has its sweep bit
   set. Every sweep bit clears in that cycle and the head may drain in the
   same cycle, so its bucket opens the new sweep. Ages count drains,
   saturate at ``WINDOW_DEPTH`` and are not cleared at the end of a sweep.
   Whether the sweep is closed is decided from the ages at the start of the
   cycle. A new entry is compared with the bucket drained in the same
   cycle. In a cycle in which the sweep ends and the head does not drain,
   the new entry is compared with the emptied record, so its sweep bit is
   set only when the sweep is closed.
#. A full window takes no new entry, even in a cycle in which its head
   drains, and the entry enters in the next cycle.
#. In the bank the queue head looks up before the input register. The input
   register goes straight to the line store only when the queue is empty at
   the start of the cycle. A fill write stops every lookup of the bank for
   that cycle.
#. The beat tracker lowers the owed count for every accepted beat, dropped
   beats included. The drop after a core reset starts when the reset finds
   the count above zero and ends when it reaches zero. The count needs 13
   bits, because at most 32 fills of 128 beats can be owed.
#. For the flush the batcher is idle when no probe is between intake and
   dispatch. A core reset cancels a flush pending in the batcher.

5 Results
=========

Every run ends with no error, every cover reached and every liveness
property proven. The runs below used two threads.

========================== ============== ============= ========
Run                        States         Rules fired   Time
========================== ============== ============= ========
Slot protocol              1,258,232      5,295,351     45 s
Pipeline, four probes      3,642,218      20,949,356    200 s
Pipeline, three probes     526,880        2,495,272     105 s
========================== ============== ============= ========

6 Findings
==========

6.1 Generation bits across a core reset
---------------------------------------

The specification does not say what a core reset does to the generation
bits. If the batcher keeps its copy while the bank clears its own, a probe
reads its slot before the fill. Starting from a full reset, a probe of
bucket X takes slot 0 and flips the batcher's generation to 1, and a core
reset follows before the fill. The next probe of bucket X takes slot 0
again and flips the generation back to 0, which equals the bank's cleared
copy, so the bank looks up at once and reads what the slot held before the
reset. Keeping the bank's copy while the batcher clears its own fails the
same way. The rule in section 4, item 1 removes the fault.

6.2 Place of the fetch-queue stall
----------------------------------

Read literally, "the drain stalls while the fetch queue is full" stops only
the window drain. A probe drained in the cycle in which the queue fills then
reaches the directory stage with the queue full, and if it misses it writes
past the end of the queue. The pipeline model with the literal rule fails
in six cycles: a probe of bank 0 and a probe of bank 1 arrive one cycle
apart while the fabric does not accept fetches, the first misses and fills
the one-entry queue in the cycle in which the second drains, and the second
misses in the next cycle. The rule in section 4, item 2 removes the fault.

6.3 Window head order
---------------------

Section 2.4 says that the head rises strictly in bucket order within a
sweep. Probes of one bucket that wait in the window together drain one
after another in the same sweep, which the model reaches. The head never
falls within a sweep, which the model checks, and only a new entry whose
bucket equals the last drained one goes to the next sweep.

6.4 Fills hold their bank
-------------------------

The fetch of an allocating probe is queued when the probe is dispatched,
and the fill path to a bank is at least as deep as the dispatch path, so
the allocating probe is always in its bank queue before the first beat of
its fill is written. It stays there until the last beat, and every probe
dispatched to the same bank after it waits behind it, hits included. A fill
write therefore never meets a probe in the input register with an empty
queue. A run with two slots per bank, four buckets and three probes
(about 27.7 million states) explored every state without reaching that case.

6.5 Reference-count width
-------------------------

With the release latency of section 4, item 3, every release reaches the
batcher before its probe retires, so a count never exceeds the probes of its
bank that hold reorder-buffer entries. Credits hold those to 128, and the
eight-bit count of section 2.3 suffices.

7 Not covered
=============

The slot protocol model leaves out the sort window, cycle timing, the hash,
``TABLE_BITS``, the register reset, more than one bank, and a fabric that
returns other than 128 beats per fetch. A reset takes effect between two
messages, so the edges between the fall of ``rst_n`` and the deasserted
ports are not modelled.

The pipeline model leaves out both resets and the flush, the input
register, skid buffer and hash stages (a probe enters the allocation stage
directly), the probe-buffer limit, the macro read latency of the bank queue
and the reorder buffer, and the result output register. Every retirement
waits for the host, misses included. With one slot per bank the victim order is checked only in the slot
protocol model. The lookup path follows
the edge table of section 3, but its latency is not checked.
