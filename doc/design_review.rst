Design review of Cambrian-FC
============================

The plan of the block was reviewed before design work, against the requirements alone, by
working concrete cases through it. Each finding below has a failing case that was worked
through the plan, and the plan was then fixed. Later rows come from the protocol models and
from reviews of later changes to the architecture. Runs named in the last column are those
of the top-level testbench (``tb/flow_cache_tb.sv``, selected with ``+test=NAME``) and of
``make model``.

Severity is serious when the failing case loses or double-counts packets, corrupts the
table, or misses a requirement, and minor when it stalls or wastes capacity without a
wrong count.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One flow at line rate in one set and way. The way is free one cycle in three, so a
       buffer entry per hit fills 8 entries in about 24 cycles. Evicting the oldest entry
       then counts its packets a second time, since the newer entries already hold them,
       and moving it to another way puts one tag in two ways.
     - serious
     - A newer result for the same set and way replaces the waiting entry. S3 writes
       straight into a free way. A result that finds the buffer full is evicted with
       cause saturation and counted.
     - line_rate (one flow at line rate, two flows alternating in one way, exact counts);
       pipeline model
   * - R2
     - Four descriptors in a row write one way in different sets at line rate. The fourth
       is written 8 cycles after its descriptor, against the required 6. Sustained
       traffic with more than one write per three cycles on a way cannot be written at
       all, because every lookup reads every valid way of a single-port macro.
     - serious, open
     - Straight writes from S3 and oldest-first buffer writes meet 6 cycles for three in a
       row from the first slot. Since the change to narrowed reads, reviewed in N1 to N9,
       a lookup reads only the ways that can hold its record or its victim, and a result
       whose way is busy moves to a free invalid way, for 3,584 flops per slice. The item
       stays open for traffic in full sets, where a result whose way is busy has no
       invalid way to move to ("Cambrian-FC specification", "Descriptor to SRAM write").
       The miss is listed as ``write_latency``. See L2.
     - workload, which fills the cache: ``max_write_latency`` and ``late_writes`` (cycles
       with a write later than 6) give 14 and 3,106 of 160,000 descriptors (1.94%) at the
       bench's seed, and 13 to 15 and 1.94% to 2.05% over seeds 1 to 8, where 15 is the
       counter's ceiling; line_rate checks the exact latencies of a run of hits to one way
   * - R3
     - At line rate every free cycle carries the writes of the two descriptors before it,
       so a scan of a whole set never runs, or pushes those writes to 9 cycles. Quiet
       records then outlive their 16-bit stamps.
     - serious
     - The scanner reads one way per operation, in a cycle without a descriptor, and only
       when no write of that way waits. A sweep takes about 3,100 cycles at line rate,
       under one tick. Since N1 the waiting writes hold an operation back for at most 16
       such cycles, so a sweep can take up to 17 times as long.
     - aging (quiet flows age out at line rate across the stamp wrap)
   * - R4
     - A: flow F saturates in S3 and is evicted, while its next descriptor, which read the
       valid bit as set, takes the S3 copy and adds to a record that has left. B: the
       scanner evicts a way while a descriptor of that flow is in S1 to S3.
     - serious
     - Forwarded copies carry the valid bit. Scanner and flush operations enter at S0 and
       are forwarded like descriptors, with their evictions made in S3.
     - saturation (back to back); aging (revived flows during the sweep); pipeline model
   * - R5
     - A flush of 4 x 1,024 records through a small FIFO into a queue that drops loses
       2,000 or more records, so the testbench cannot close its accounting.
     - serious
     - The queue holds ready low when full and never drops. Scanner and flush issue only
       when the FIFO has room. Only forced evictions can be dropped, and each is counted
       with its packets and bytes.
     - flush (full cache, no drop); overflow (every drop counted)
   * - R6
     - Each drain held its line-buffer entry from AR to B, about 2L + 4 cycles. With a
       100-cycle memory, 64 entries sustain about 314 drains per 1,000 cycles against
       500.
     - serious
     - Read and write IDs are separate spaces. The line-buffer entry is freed when the
       merged line is loaded for W, and lines waiting for B are held in flops. 64 entries
       then cover a read latency of 122 cycles.
     - workload: ``drains_per_kcycle`` 500.0 with the 100-cycle memory (goal 500)
   * - R7
     - Merges (read, add, write) and drains need 1.17 to 1.5 reads per cycle from one read
       port. Two partials of one flow in consecutive cycles read the old value, and a
       partial that merges as its entry is drained is lost.
     - serious
     - Drains and merges use the read port in alternate cycles, a read of an entry just
       written takes the written word, and a drain clears the entry's fingerprint in its
       read cycle.
     - lines (one flow from two slices in one cycle, a merge at the drain instant, the
       255-partial limit); message model
   * - R8
     - An AW is accepted with its W pending when ``rst_n`` asserts. After the reset the
       next drain's W lands on the old line, or an old R on a reused ID is taken for a new
       line.
     - serious
     - ``rst_n`` is the AXI4 port's ARESETn, so the far controller's port is reset with
       it, as the protocol requires. Stated in "Interface of Cambrian-FC" and
       "Integration of Cambrian-FC".
     - core_reset (mid-traffic, with the memory's port reset too, and descriptors at E+3
       and E+4)
   * - R9
     - A drain exports (line owned by another flow) or gets a read error, so no write
       follows, and the next drain of that line waits forever for a B.
     - minor
     - A line is released when its record leaves for the export register if no write
       follows.
     - lines (foreign-owned line, then a second drain of the flow); axi_errors (read
       error); message model
   * - R10
     - 4 x 160 + 85 + 2 x 12 = 749 um of contents against a 700 um die, with 15 um of
       height unused over the slices.
     - serious
     - Slices of about 140 by 114 um with 30 um of rows above the macros, and a die of
       about 690 by 122 um. The netlists have since set 149 by 114.5 um and 760 by 123 um
       (L7).
     - no testbench run; the floorplan derivation (``flow/floorplan.py``) and the CI check
       of the placed design against the floorplan targets

Findings of the protocol models
-------------------------------

Each counterexample of the models is kept as a seeded fault in ``make model`` and as a
testbench case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A descriptor that matches the operation three ahead reads no way, and that
       operation's result is written straight in the cycle of the read, so it is then in
       neither the buffer nor the result register. One new flow at cycle c and again at
       c+3, nothing else: the second misses its record and allocates a second copy.
     - serious
     - A descriptor reads no way only when the newest operation of its set one or two
       ahead is a descriptor of its flow ("Flow-cache slice", "Way reads in S1").
     - pipeline model (seeded fault 1); line_rate (second descriptor 1 to 8 cycles later,
       alone and with a flow of its set between)
   * - M2
     - S2 takes no copy of a result written straight in the previous cycle. A new flow at
       cycle c and again at c+2: the first allocates an invalid way and is written in the
       cycle in which the second, whose valid bits do not yet show it, reads nothing
       there.
     - serious
     - The result register feeds S2 as well as S3.
     - pipeline model (seeded fault 2); line_rate (spacing 2)
   * - M3
     - A scan is issued in the cycle in which a forced eviction takes the last FIFO place,
       and its aging eviction then finds the FIFO full.
     - serious
     - The scanner counts the records in the FIFO, the eviction waiting for its push and
       every operation in S1 to S3 against the FIFO's 4 places.
     - pipeline model (seeded fault 3); overflow (aging operations meet forced evictions
       at a full FIFO, by traffic rather than at one chosen cycle)

Findings of later reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A descriptor that read nothing behind a same-flow miss that overflowed finds its
       flow absent in a full set and needs a victim from ways it never read. Found in a
       simulation of the slice alone with a macro model that scrambles unread words. The
       pipeline model cannot reach it with two ways.
     - serious
     - A descriptor reads no way only if its set also has as many invalid ways as
       descriptors of the set one and two ahead ("Flow-cache slice", "Way reads in S1").
     - slice ``skip_victim`` (a same-flow descriptor behind an overflowing miss must evict
       the true oldest record); saturation
   * - L2
     - The plan put writes later than 6 cycles at one descriptor in 64. A descriptor in the
       second slot of the two-in-three pattern is late whenever one older entry waits on
       its way. Counting the write rules with evenly drawn ways and no merging gives 7.3%
       of descriptors late (one in 14).
     - serious, open
     - Part of R2. In the reference model, narrowed reads and relocation leave 0.40% to
       0.52% of way writes late when every descriptor is a new flow in a full cache, over
       four seeds, against 7.06% with full reads (run slice-24). On the RTL the same kind
       of stream gives late-write cycles of 0.51% to 0.65% of the descriptors over four
       seeds (worst 11 to 12). The sign-off workload's figures are under R2.
     - workload (``late_writes``)
   * - L3
     - Full cache, miss-heavy traffic: with stamps that change once a tick, most ways have
       equal ages, and "the lowest way on equal ages" sent almost every capacity
       replacement to way 0 (11,529 way writes on way 0, 9,387 of 10,049 write events
       late, 825 buffer overflows).
     - serious
     - Among ways of equal age the victim was the first from way fingerprint 1:0 upward.
       Since the narrowed reads the victim is the way updated longest ago, kept as an
       update order in flops, which among equal ages is the one updated first, so
       replacements spread over the ways of a set ("Interface of Cambrian-FC", "Rules of
       the slice"). The pipeline model follows the order.
     - aging (the victim among equal ages in sets C1 and C2 of every port, the same way
       under both rules); saturation (buffer overflow on a run of writes to way 0); the
       full-cache stream of run slice-24 (0.42% of way writes late, no overflow)
   * - L4
     - With the late change, a descriptor with FIN that misses into a full set would evict
       the capacity victim and then its own new record: two evictions in one operation,
       which the scanner's room rule does not count, so an aging eviction can find the
       FIFO full.
     - serious (late change)
     - A FIN or RST miss evicts its one-packet record and leaves the set unchanged, as an
       overflowing miss does ("Cambrian-FC specification", "Late change").
     - ECO testbench, not yet written
   * - L5
     - Trial synthesis of the top gave 32,442 to 36,241 cells of its own for a queue of 16
       to 32 entries, against 17,000 planned and a ceiling of 34,000. A depth of 24 or 32
       leaves no room.
     - serious
     - ``QUEUE_DEPTH`` 16, the depth nearest the plan. The netlist has 33,852 cells, 148
       under the ceiling, after the drain rule of P5 added 2,217. The tolerated burst is
       derived at 16 entries.
     - synthesis of the top and the sign-off design check; no testbench run
   * - L6
     - A write of ``TABLE_BASE`` or ``TABLE_INDEX_BITS`` while lines are in flight lets a
       drain under the new index pass the in-flight compare while a drain of the same
       line under the old index is still open.
     - minor
     - The registers must only be changed while the queue is empty and nothing is
       outstanding (``STATUS`` bits 4 and 5), as "Integration of Cambrian-FC" states.
     - no run checks it
   * - L7
     - The synthesized slices are 149 um wide against 140, and the top region needs 120
       um against 85, so the die is 760 by 123 um (6.2:1) against about 690 by 122.
     - minor
     - Accepted. The strip keeps its order, the channels stay at 11.7 um, and the outline
       is frozen from the netlists at RTL freeze.
     - CI check of the placed design against the floorplan targets
   * - L8
     - The hardened slice was signed off against port budgets that the strip did not keep.
       Flat timing of release 1.2's strip read up to 554.7 ps outside the slice on the
       descriptors against 480, 627.5 ps on the end slices' evictions against 560, 649.0 ps
       on the controls against 448, and 815.7 and 727.8 ps on the scan ports against 560, so
       the slice alone was timed kinder than it is placed four times.
     - serious
     - Every budget is derived from flat timing of the strip: the largest share outside the
       slice over the four positions plus the 30 ps setup uncertainty, and minimums below
       zero from the smallest share ("Slice implementation", "Port budgets"). The own checks
       fail when a strip's share passes a budget. On the released strip every maximum holds
       by 33.9 ps or more; the minimum of ``flush_busy`` in slice 2 misses by 5.6 ps and is
       listed.
     - own checks (``budgets``) on the strip of each run; runs slice-30, top-28 and
       release-1.3
   * - L9
     - The ECO stage's own check, random signatures with the registers as free inputs,
       passed a late change that sign-off's equivalence check failed on 1,255 registers
       (slice of run 28). The stage had taken database nets for patched nets on equal
       signatures, and four of them differ where a wide condition holds.
     - serious
     - Every net taken on its signature is proven equal by a SAT solver, a changed endpoint
       is first taken as its old logic with one proven term, and the check after the edits
       proves every endpoint behind them, registers paired by name; the final netlist is
       proven against the patched synthesis ("Late change as an ECO", "Own check of the
       stage").
     - ``make slice-eco-check-cases`` in CI (run 28's cone must fail); runs slice-29 and
       release-1.3

Findings of a second plan review
--------------------------------

These cases were found by reading the plan and the requirements again. Each was built as a
directed run on the design as it stands. Slice runs are cases of the slice bench
(``tb/flow_slice_tb.sv``, ``+case=NAME``), whose vectors the slice model writes and checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A set holds F, X, Y and Z, with F at 4,094 packets. F, a new flow G of the set, and
       F again arrive close together. If the second F reads no way, while the first F
       saturates and G takes the freed way, the second F finds a full set and must evict a
       record it never read.
     - serious
     - Already handled. A descriptor skips its reads only when the set also keeps an
       invalid way for each descriptor of the set one and two ahead ("Flow-cache slice",
       "Way reads in S1"), and in the order F, G, F the newest operation ahead is G.
     - slice ``skip_victim`` (eight spacings, by packets and by bytes; the victim checked
       field by field)
   * - P2
     - New flows A and C of one set start their search at the same invalid way. A is
       written straight into that way while C is in S1 and does not read it, so C could
       take the same way and overwrite A.
     - serious
     - Already handled. The results of the operations two and three ahead reach S1 and S2
       through the result register, so C sees A's allocation without reading the way.
     - slice ``direct_write`` (spacings of 1 to 4 cycles, none, one or three other ways
       valid, buffer and direct writes during a skipped read)
   * - P3
     - A partial merges into the entry that drains next, one cycle before its drain slot.
       The sum is written in the drain cycle, so the drain could read the old count and the
       merged packets vanish.
     - serious
     - Already handled. A read of an entry in the cycle in which it is written takes the
       word written in that cycle ("Top level of Cambrian-FC", "Write-combining queue").
     - ``drain_hazards`` (the partial moved across the drain one cycle per run, 15
       packets at every offset; fresh entries drained in their first slot, both phases)
   * - P4
     - With the write buffer full, a new flow misses into a full set. The capacity victim
       and the fresh record would both leave, and the eviction path carries one record a
       cycle. The late change's FIN or RST miss has the same shape.
     - serious
     - Already handled in the base revision. An overflowing miss sends only its fresh
       record (cause saturation, counted as overflow) and leaves the set unchanged. A
       miss whose record closes at once takes the same path, so the late change adds one
       term to ``close_record`` and no new eviction path.
     - slice ``overflow_miss`` (back to back and at line rate; the would-be victim found
       intact afterwards); the late change itself in the ECO bench, not yet written
   * - P5
     - A flow's line is in flight (about 200 cycles with a 100-cycle memory) when the flow
       is evicted again. Drains in queue order then stop until that line completes, and new
       flows at 0.3 per cycle, below the rated 0.5, fill the queue. The slices dropped 55
       records in the run.
     - serious
     - Fixed. A drain now takes the oldest entry whose line is not in flight. An entry
       that waits stays in the queue and still takes merges, and records of one table line
       still drain in allocation order.
     - ``drain_hazards`` (no drop, every record written or exported within 148 cycles of
       its descriptor, no read of a line before its previous write response, also for two
       flows of one line); failed on the earlier RTL
   * - P6
     - The eviction FIFO has one free place while the top holds ``evict_ready`` low. Two
       descriptors in flight take it, and a scanner operation issued in between would find
       the FIFO full three cycles later and lose an aged record without a count.
     - serious
     - Already handled. The scanner issues only when the FIFO has room for its own record
       and for one from every operation in S1 to S3 and the one waiting for its push.
     - slice ``scan_room`` (a stalled port with three records held, aging and flush; no
       scanner or flush eviction dropped, every drop counted with its packets and bytes)

Findings of the review of the narrowed reads
--------------------------------------------

The change that narrows the way reads to meet the descriptor-to-write bound (partial tags
and the update order in flip-flops, relocation of a result to a free invalid way) was
reviewed against the requirements and the changed plan alone, without the model, the RTL
or any run. Cases were worked by hand through "Flow-cache slice" and the interface's rules
of the slice. The same-set forwarding, the narrowed read, the no-read rule, relocation,
the removal of an invalidated entry and the late change held in every case worked
(spacings 1 to 4, false partial matches, victims changed or relocated by the operations
ahead, scanner and flush between descriptors, a full buffer with and without a free way,
FIN on a hit, on a miss and back to back).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - Hits on records of way 0 in 64 full sets at line rate keep seven or more entries of
       way 0 waiting at every idle cycle. A scanner or flush operation on way 0 waits for
       an empty way and never issues, so aging stops, a flush never ends, first-seen ages
       pass 2^15 unseen and the victim by update order stops being the oldest record. The
       rule predates the change, and relocation cannot relieve it in full sets.
     - serious
     - Fixed. The waiting writes of the way hold a scanner or flush operation back at most
       16 times since its last issue ("Flow-cache slice", "Scanner and flush"). A sweep
       then takes at most 17 times as long ("Cambrian-FC specification", "Aging sweep").
     - slice ``scan_hold``
   * - N2
     - The interface said that the way of a record is not visible and that the slice "may"
       relocate when the record's way is busy. The way shows in ``event_write``,
       ``write_latency`` and the order of flush and aging evictions, and relocation also
       happens to misses, and to a hit whose way is free but has an older entry of another
       set.
     - minor
     - Fixed. The interface gives the exact rule by reference to "Flow-cache slice", "Way
       writes", steps 2 to 4, and names the outputs that show the way.
     - slice ``relocate``
   * - N3
     - The new state takes the slice from 53% to about 64% of the fixed outline, against
       the requirement's 53% at RTL freeze.
     - serious, open
     - None within the outline, which the sign-off limits fix. The miss is listed as
       ``slice_utilization`` with its figure, and the placed slice meets timing at 64%
       ("Cambrian-FC specification", "Floorplan").
     - ``make floorplan-check``, targets check
   * - N4
     - The plan kept the 170 ps of loop margin of the base revision for the late change,
       and said that the S1 read enables are known at the start of the cycle. The loop now
       also chooses the relocation way and drives the macros' write enables, and the read
       enables come from a 256-way read of the new state in the same cycle.
     - minor
     - Timed again after synthesis. Every path meets a 900 ps period, so the loop keeps
       about 220 ps, and the first miss at 850 ps is the read-enable path into the write
       schedule. The plan quotes these figures, and "Flow-cache slice", "The same-flow
       loop", describes the read-enable path.
     - synthesis at cut periods ("Flow-cache slice", "Size and timing")
   * - N5
     - Scanner reads were missing from the budget of macro use, and a scanner can take a
       free cycle that a result still in the pipeline needs (two hits of one way at g+1 and
       g+2 with a scanner read of that way at g+3 are written at latencies 6 and 8).
     - minor
     - The budget counts scanner reads, up to 1/12 of the cycles of a way, so a macro is
       used in up to 0.48 of the cycles while the sets keep free ways and 0.53 in a full
       cache. The issue rule is kept, because the case costs latency only. Its share of the
       late writes in a full cache was not measured.
     - workload (``max_write_latency``, all causes together)
   * - N6
     - The plan derived the 25% overflow share of the one-macro stream from 4/3 accesses a
       cycle, which would give 50%. An overflowing hit leaves its way invalid, so the
       flow's next descriptor misses without reading it.
     - minor
     - Fixed in the plan's derivation and in "Flow-cache slice", "Write latency at line
       rate".
     - same-way stream in full sets of run slice-24 (1,520 overflows of 5,998
       descriptors)
   * - N7
     - The full-cache row of the late-write table differed with relocation (0.46% and
       0.42%) although a full cache has nothing to relocate to, and "share" had no
       denominator.
     - minor
     - Explained in the plan. Relocation acts only while the cache fills (73 misses with
       seed 1, none after), and the records it placed change every later victim, so the
       columns differ by chance, within the spread of four seeds. The share is of way
       writes.
     - full-cache stream of run slice-24, seeds 1 to 4
   * - N8
     - ``MISSES`` was defined as descriptors that allocated a record, but ``event_miss`` is
       also high for an overflowing miss, which allocates nothing.
     - minor
     - Fixed. ``MISSES`` counts descriptors that did not find their record, overflowing
       misses included, as the RTL does.
     - the accounting of every testbench run (``HITS`` plus ``MISSES`` equal
       ``DESCRIPTORS``, and ``MISSES`` equal the evictions after the flush), with
       overflowing misses in saturation; slice ``overflow_miss``
   * - N9
     - Wording: the relocation target also needs no waiting entry; the way updated longest
       ago is read for every narrowed lookup of a full set, not only as a victim; the ECO
       allowance quoted the old cell count; 1.7 x 2/3 / 4 was given as 0.29, not 0.28.
     - minor
     - Fixed in "Flow-cache slice" and the plan.
     - none needed

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - State
   * - workload
     - all ports at two in three into a full cache, flush, exact accounting; rates and write
       latency
     - passes, and its write latency misses the goal of 6 (R2)
   * - line_rate
     - one flow at line rate, two flows in one way, six flows in one set, latencies of a
       run on one way, a second descriptor 1 to 8 cycles after the first
     - passes
   * - saturation
     - saturation by packets and bytes, back to back; buffer overflow
     - passes
   * - aging
     - quiet flows age out at line rate across the stamp wrap; victim order
     - passes
   * - flush
     - a full cache flushed under traffic, no drop
     - passes
   * - overflow
     - new flows while the engine cannot read; every drop counted; aging against forced
       evictions at a full FIFO
     - passes
   * - lines
     - lines of two flows, second drains, one flow from two slices, merge at the drain, entry
       limit
     - passes
   * - axi_errors
     - read and write errors, responses out of order, back-pressure on every channel
     - passes
   * - core_reset
     - core reset alone in mid-traffic with the memory port, first descriptors after it
     - passes
   * - ring_reset
     - ring reset alone in mid-traffic, a lost response, the first request after it
     - passes
   * - ring_regs
     - every register, status answers, passing frames
     - passes
   * - drain_hazards
     - a merge moved across the drain of its entry; fresh entries drained at once; drains
       while lines are in flight at 100 cycles of memory latency, 0.3 new flows per cycle,
       two flows of one line
     - passes
   * - slice ``skip_victim``, ``direct_write``, ``overflow_miss``, ``scan_room``
     - the cases P1, P2, P4 and P6, with the required outcome asserted on the model and
       every output of the RTL compared in every cycle
     - pass
   * - ``make model``
     - message and pipeline models, and one seeded fault per check
     - passes

Each testbench run ends with ``BENCH PASS`` on the current RTL, in the testbench's own
runs and under ``signoff run signoff/flow_cache.toml --only design,bench``. The slice cases
run under the sign-off's coverage and mutant checks, which replay the slice bench. No run
yet covers the late change (L4).
