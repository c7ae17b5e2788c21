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
the models were written. The revision of the plan after the first full pass
(window depth, fetch port, clock across the levels) was reviewed in the same
way, by a reviewer who had only the requirements and the revised plan
(rows V1 to V5). Rows P1 to P7 were found by reading the first full pass
(top run ``probe_engine_route_8`` and release run 3), the specification and
the RTL. Each row below gives the failing case, its severity,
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
   * - V1
     - At depth 64 an empty window has drained bucket 0, then probe P of
       bucket 5,000 is followed by buckets 1, 2, 3 and so on. If the age
       trigger only ended the sweep, every newcomer would sort ahead of P
       until a bank's 128 credits ran out, about 511 drains.
     - major
     - Once the age trigger closes a sweep, every arriving probe takes the
       sweep bit, whatever its bucket, until the closed sweep has drained,
       so P leaves within 3 x 64 drains.
     - drain, window
   * - V2
     - The batcher's flops are 171 ps early at SS and 21 ps early at FF. A
       feed delay matched at SS removes 57 to 86 ps at FF, so the batcher
       lands 36 to 65 ps late there.
     - major
     - Each partition has one root buffer at its clock pin, its macro
       clock buffers hang below the root net, and every tree buffer is
       sized to 50 ps of slew at SS. The top's trunk and feeds use the same
       buffer cells as the partitions' trees. Skew across the levels is to
       be 45 ps at SS and no larger at TT and FF.
     - clock tree check across the levels at SS, TT and FF, and flat
       timing of hold at FF in both modes
   * - V3
     - Depth 64 adds about 16,000 cells, doubles the insertion compares,
       reopens the batcher outline and still leaves the engine about 30%
       under 108,000 cells.
     - major
     - No change. The requirements name the window depth as the parameter
       that moves size, 16 to 64 accepted. Every entry serves the function
       and every probe-buffer entry becomes reachable. Nothing is padded.
     - batcher placement timing at SS with its SLVT share, and the
       workload run's rates at depth 64
   * - V4
     - Insertion was described as comparing keys. Ordered by the 64-bit
       key, probes of one bucket could drain apart and refetch a reused
       slot.
     - minor
     - Insertion compares the sort key {sweep bit, bucket number}.
     - window
   * - V5
     - With 35,000 cells at 55% and the two register files, a 200 um
       batcher would start at about 47% and fail the floorplan check.
     - minor
     - The height is derived from the synthesized cell area and the
       register files at 55% (specification, section 6).
     - outline check of the batcher in CI
   * - P1
     - At ``WINDOW_DEPTH`` 17 the engine places about 60,000 cells against
       108,000, and 44 of the 64 probe-buffer entries are never used.
     - major
     - Depth 64. Insertion and the drain decision close in one cycle at
       SS in the RTL as placed. Cell counts are restated against the
       corrected estimates (specification, section 10).
     - batcher synthesis, placement and sign-off; window, drain
   * - P2
     - ``fetch_ready`` drives 373 ps of the batcher's fetch queue behind a
       380 ps outside budget: flat timing -40.2 ps at SS.
     - major
     - Two-entry fetch output buffer at the top's west port registers.
       ``fetch_ready`` moves only its pointers and the batcher sees a
       registered ready.
     - fetch_port, and flat timing across the levels
   * - P3
     - The top's flops are clocked from 437.3 to 590.1 ps at SS, and each
       bank's twelve macro clock buffers hang on its root net at 135.0 ps
       of slew.
     - major
     - As V2, with the macro buffers one level below the root net.
     - clock tree check across the levels
   * - P4
     - The top signs off by +2.3 ps of setup and +0.15 ps of hold on one
       path, held by an SLVT hold trade and a threshold trim.
     - major
     - P2 and P3 remove the window on that path. Each run record states
       what the ECO and trim stages did.
     - each level's run record
   * - P5
     - The ECO stage reads its SDC before its extraction, so its port
       budgets take another reference register than sign-off, 7 to 10 ps
       off on ``fetch_ready``.
     - minor
     - The ECO stage reads the extraction first, as the trim stage does.
     - the top's ECO figures against its sign-off run
   * - P6
     - The batcher's model carries no data derate in its setup and hold
       values, so the top's sign-off read +2.3 ps where flat timing read
       -40.2 ps on one path.
     - major
     - The models' setup and hold values are computed again with the
       partition's own derates.
     - the comparison of models and flat timing in the top's run record
   * - P7
     - Nothing checks that the top meets the partitions' budgets, or that
       one bank budget set holds at all four placements.
     - major
     - Own check of the budgets at ``u_bank0`` to ``u_bank3`` and
       ``u_batcher`` on flat timing of the routed netlists, run by
       ``make signoff``, shown failing on a cut budget.
     - budgets check
   * - P8
     - At depth 64 the window holds at most 63 entries: a probe stalled in
       the directory stage keeps its probe-buffer entry, so a full window
       and a full probe buffer never occur together, position 63 is never
       written, and the ``!window_full`` term of the allocation grant
       survives as a mutant.
     - minor
     - No change yet. The depth stays at the top of its range, as the plan
       asks, and the surviving mutant is listed with this reason in the
       test plan.
     - drain (a full probe buffer behind a stalled drain, 70 probes taken)
