..
   ==========================================================================
   design_review.rst : plan review findings and their coverage
   ==========================================================================

==========================================
Probe Engine Design Review
==========================================

1 Scope
=======

The implementation plan was reviewed before design work by reviewers who had
only the requirements and the plan, and who reported faults that they could
show with a failing case. A second reading of the plan and the requirements
added cases S1 to S4. Rows D1 onwards were found while the specification and
the models were written. Each row below gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Run
names are the ``+test`` runs of the top-level testbench.

2 Findings
==========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two buckets of one bank are fetched back to back and the fabric
       alternates their beats. A four-beat line buffer mixes half-lines of
       two slots, or refuses the beat and stops the shared bucket port.
     - critical
     - No line assembly. Each beat writes its two tuples straight into their
       two macros at {slot, line}, from a beat counter per slot.
     - interleave
   * - R2
     - A bank with 100 queued probes for a resident bucket fills slot 3.
       With lookups first, line writes lose for about 100 cycles and
       ``bucket_ready`` falls for every bank.
     - major
     - Fill writes have priority. The fetch is issued only after the
       allocating probe is dispatched, and the fill path has at least as
       many registers as the dispatch path. ``bucket_ready`` depends on no
       bank.
     - backlog, latency
   * - R3
     - A divider flop picks either ``clk`` edge for ``reg_clk``, so AXI
       inputs miss by 18 ps in the wrong phase, and the flop has no usable
       reset.
     - major
     - ``reg_phase`` from the clock controller enables a clock gate. No
       divider flop exists. ``test_mode`` holds the gate open.
     - core_reset, reg_reset
   * - R4
     - ``rst_n`` alone during a fill: the fabric's remaining beats are
       counted as the next fill of the slot, which completes early and
       shifted.
     - critical
     - The top counts beats owed by the fabric, cleared only by a full
       reset, and drops beats and holds fetches while the count is not zero
       after a core reset.
     - core_reset
   * - R5
     - A hot key equal to the sweep position keeps sorting to the head, so
       older entries never drain and the engine falls to about 62% of peak.
     - major
     - A bucket at or below the last drained bucket waits for the next
       sweep, and a sweep closes once any entry has waited
       ``WINDOW_DEPTH`` drains. The wait is bounded by 3 x ``WINDOW_DEPTH``
       drains.
     - window
   * - S1
     - A second build table reuses bucket numbers. The directory compares
       only bucket numbers, finds old buckets resident and returns old
       payloads or drops true hits.
     - critical
     - CONTROL.FLUSH clears every directory tag once no probe is in flight,
       keeping the fill generations. The integration notes require it before
       each new table.
     - registers
   * - S2
     - A build tuple with key 0xFFFFFFFFFFFFFFFF can never be found, because
       that key was reserved for empty tuples.
     - major
     - No key is reserved. An empty tuple holds a key whose hash selects
       another line or bucket, which no probe reaching the line can equal.
     - registers
   * - S3
     - ``reg_rst_n`` alone returns ``TABLE_BITS`` to its default while probes
       are in the hash stages, so they are masked with another size and miss.
     - major
     - The input register captures the table size with each probe. ENABLE
       and ``TABLE_BITS`` reach the batcher through the same number of
       registers.
     - reg_reset
   * - S4
     - The CRC-32C convention shared with the table builder is open, so
       builder and engine can place a key in different lines.
     - major
     - The specification fixes polynomial, initial value, bit and byte order
       and final inversion, with three worked keys.
     - registers
   * - D1
     - Ending a sweep by age while unswept entries remain would need the two
       sorted halves of the window merged in one cycle.
     - major
     - The age rule closes the sweep to new entries instead of ending it,
       so the window only ever shifts by one place.
     - window
   * - D2
     - The bank queue has no ready, so a burst to one bank could overflow its
       128 entries.
     - major
     - The reorder-buffer credit (128 per bank) is taken before dispatch and
       bounds the probes in a bank, so the queue cannot overflow.
     - backlog, fills
   * - D3
     - A slot could be taken again while a probe for its old bucket waits
       in the bank queue.
     - critical
     - A slot is taken only at a reference count of zero, and the count
       falls only when a lookup of the slot has finished.
     - fills and the slot protocol model
