Flow-cache slice
================

The slice ``flow_slice`` keeps the flow records of one port. It holds four ways of 256 sets,
each way a ``fakeram_256x128`` single-port macro. Flip-flops hold the 1,024 valid bits, a
partial tag of two bits for each way (tag bits 1:0, which are fingerprint bits 9:8) and, for
each set, the order in which its four ways were last updated (six bits). A descriptor or a
scanner operation passes a four-stage pipeline (S0 to S3). A descriptor reads only the ways
of its set that can hold its record or its victim, takes newer copies of them from the
operations ahead and from the write buffer, and updates or evicts one record in S3. Results
go straight into their way when the way is free. A result whose way is busy moves to a free
invalid way of its set, and otherwise waits in an eight-entry write buffer. Evicted records
leave through a four-entry FIFO. Ports, record formats and the rules of the slice are in
"Interface of Cambrian-FC", sections "Slice ports", "On-chip record", "Partial record" and
"Rules of the slice". This note gives the cycle schedule that a cycle-accurate model of the
slice needs.

Cycle c is the clock period that ends at rising edge c, and an input presented in cycle c is
sampled at edge c.

Pipeline
--------

An operation enters the slice in cycle c (S0). A descriptor enters in the cycle in which it
is presented. A scanner or flush operation enters in a cycle with no descriptor, as given
under "Scanner and flush".

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S0
     - c
     - descriptor or scanner operation registered at edge c, with ``now`` as its stamp
   * - S1
     - c+1
     - set and fingerprint compared with the operations one, two and three ahead; valid
       bits, partial tags and update order of the set read, with the result register's
       copy for the operation three ahead; way reads issued (the macros read at edge c+1)
   * - S2
     - c+2
     - read data taken, replaced by newer copies from the result register and the write
       buffer (copied at the end of S1); tags, scanner ages and the updated counts of every
       way computed; update order of the set taken with the result two ahead applied
   * - S3
     - c+3
     - hit, way choice, update and eviction decided; a direct or relocated write made at
       edge c+3
   * - result
     - c+4
     - events of the operation shown; valid bits, partial tags and update order of the set
       written at edge c+4; eviction pushed into the FIFO at edge c+4

The pipeline never stalls, so each stage holds at most one operation and the order of
operations is kept. S3 therefore decides every operation against the exact state that all
earlier operations left, whatever the spacing. The result of the operation one ahead
reaches S3 through the result register, which closes the one-cycle loop of the slice.
Results two and three ahead reach S2 and S1 through the same register, and older ones are
in the flops, the buffer or the macros. A relocated result changes two ways of its set, so
the register carries the way it left as well as the way it took.

Way reads in S1
~~~~~~~~~~~~~~~

The valid bits, partial tags and update order read in S1 (cycle c+1) are those left by every
operation that entered in cycle c-3 or earlier. They come from the flops, with the copy in
the result register for the operation that entered in cycle c-3. A scanner or flush
operation reads only its own way, if it is valid. A descriptor reads:

- no way, under the two conditions below;
- every valid way, if a descriptor of its set entered in cycle c-1 or c-2;
- otherwise, each valid way whose partial tag equals its fingerprint bits 9:8, and also the
  way updated longest ago when all four ways are valid.

A way whose partial tag differs cannot hold the descriptor's record, and the way updated
longest ago is the only possible victim, so the narrowed read is exact while no descriptor
of the set is one or two ahead. Such a descriptor can allocate, move or evict a record of
the set and reorder its ways before S1 can see it, so the whole set is read instead. A
scanner or flush operation of the set one or two ahead does not cause a full read. It can
only make a way invalid, and a miss then takes that way and needs no victim.

A descriptor reads no way when both of these hold:

- the newest operation of its set among those that entered in cycles c-1 and c-2 is a
  descriptor of the same fingerprint;
- the valid bits read in S1 show at least as many invalid ways in the set as there are
  descriptors of the set among the operations that entered in cycles c-1 and c-2.

Its record then comes from that operation's result. The second condition keeps an invalid
way for the case in which that descriptor misses and leaves the set as it was (an
overflow), so that a descriptor that read nothing never needs a victim. The operation
three ahead is not used, because its result may be written in the cycle of the read and
then be in neither the buffer nor the result register.

A way is free in a cycle in which S1 does not read it. Only free ways are written.

S2 takes a way's word from the macro only if S1 read that way. A way that S1 did not read
counts as matching in S2 and S3 only when the buffer copy, the result register or the S3
result supplies its word. The macro output of an unread way is stale, and a stale tag could
otherwise make a false hit.

The same-flow loop
~~~~~~~~~~~~~~~~~~

S2 registers everything that does not depend on the operation one ahead: the tag matches,
the updated counts and saturation of each way, the update order of the set with the result
two ahead applied, and the two ages that a scanner operation tests on its own way. In S3
only the selects that depend on the result one ahead remain: the valid bits and the record
of its way, the order with its written way made newest, the hit, the way choice, the record
select, the relocation way, the buffer decision and the new valid bits. The relocation way
depends on the new valid bits of the set, so it sits at the end of the loop, ahead of the
macros' write enables and the clock-gate enables of the buffer entries. Which ways have
waiting entries is known at the start of the cycle. The S1 read enables are not. They are
decoded in the same cycle from a 256-way select of the set's valid bits, partial tags and
order, the partial-tag compare and the compares with the operations ahead, and then gate the
write steps of S3. That path is not on the loop, but it is the first to fail when the
period is cut (see "Size and timing"). Evictions after an update are decided by one
condition (``close_record`` in the RTL), which is saturation in this revision. A further
term is one more input of that gate, but ``close_record`` now feeds the relocation choice
and the write enables, so the term sits ahead of them.

Way choice and update
---------------------

S3 applies the rules of the slice. These details are not given there:

- A way is updated when a descriptor's result is kept in it, after a hit or an allocation,
  whether the result is written directly, in place of an entry, after relocation or
  through the buffer. The way that keeps the result becomes the newest of its set.
- Nothing else changes the order. A saturation, an overflow, a scanner or flush eviction
  and the way that a relocated record leaves keep their places. The order is used only
  while all four ways are valid, and each valid way has been updated since it was last
  invalid, so the place of an invalid way never matters.
- The order is kept as one bit for each pair of ways, set when the lower-numbered way of
  the pair was updated after the other. Making a way newest writes its three pair bits.
- A way's partial tag is written when a record is allocated in it or relocated into it.
- The partial tags and the order are not reset. Neither is used for a way until its valid
  bit is set, nor for a victim until all four ways of the set have been updated since
  reset, so the outputs do not depend on their reset values.
- A descriptor's result that must be written but can be written neither directly, nor in
  place of an entry, nor in a relocated way, nor merged into a waiting entry, while no
  entry is free, overflows. On a hit the updated record is
  evicted with cause saturation and its way becomes invalid. On a miss the new record, with
  one packet, is evicted with cause saturation and the set is left unchanged, so no capacity
  eviction is made.
- A capacity eviction, a saturation and an overflow are counted in the event of their cause
  whether the FIFO takes the record or drops it.
- A scanner or flush operation writes nothing. If it evicts, its way becomes invalid.

Way writes
----------

Writes are decided for each way in each cycle k, from the buffer as it stands at the start
of the cycle and the S3 operation of the cycle.

1. A way that S1 reads in cycle k is not written.
2. A free way that has waiting entries writes its oldest entry. If the S3 result of the cycle
   is for the set and way of that oldest entry and must be written, the S3 result is written
   in its place. An S3 result for another set of the way goes to step 4.
3. A free way with no waiting entry writes the S3 result, if the result is for this way and
   must be written.
4. An S3 result that must be written and was not written in step 2 or 3 is relocated, if
   ``flush_busy`` is low in cycle k. It is written to the first way of its set, from way
   fingerprint 1:0 upward and other than its own, that is invalid in S3, that S1 does not
   read in cycle k and for which no entry of any set waits at the start of
   the cycle. On a hit its own way becomes invalid, and the entry of that set and way, if
   one waits, is removed. The new way takes the partial tag and becomes the newest of the
   set.
5. An S3 result that must be written and was not written in steps 2 to 4 enters the buffer.
   It replaces the entry of the same set and way if one is waiting, else it takes the
   lowest-numbered entry that is empty at the start of the cycle or written in the cycle.
   If there is none, the result overflows.
6. An S3 operation that leaves its way invalid removes the entry of that set and way, unless
   step 2 writes it in the same cycle (its record is then written, and ignored).

A result must be written when a descriptor hits or allocates and does not evict the record.
A result that S3 evicts (saturation, and with the late change FIN or RST) is not written and
is never relocated, so its way becomes invalid under step 6. For one result the order of
preference is therefore a write in place of its way's oldest entry, a direct write, a
relocation, a waiting entry of its own, a free entry, and last an overflow. A miss that
relocates takes the new way instead of its allocation way, so in effect it takes the first
invalid way that is free and has no waiting entry. A full set has no invalid way, so a miss
with a victim is never relocated.

No result is relocated while ``flush_busy`` is high. Otherwise a hit could move its record
into a way that the flush has already passed, and the record would outlive the flush.

The oldest entry of a way is the one that entered, or was renewed, first. An entry is renewed
when a fresh record (a miss) replaces it. A hit that replaces an entry keeps its age.

Each entry counts the cycles since its oldest descriptor was presented. The count is 4 in
the cycle after the entry enters or is renewed, rises by one each cycle, and stops at 15.
The latency of a write is the count of the entry written. It is 3 for an S3 result written
with no entry, and for a fresh record written over the waiting entry of its own victim,
because that word carries only the new descriptor. A relocated write has the count of the
entry that it removed, or 3 if it removed none. ``event_write`` is high in cycle k+1 for
every cycle k with at least one way write, and ``write_latency`` shows the largest latency
of that cycle's writes. Up to four ways can be written in one cycle, so ``LATE_WRITES``
counts cycles with a late write.

Write latency at line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

A way is busy in S1 only for a scanner or flush operation on it, for a descriptor whose
partial tag it matches, for every narrowed lookup of a full set if it is the way updated
longest ago, and for a descriptor that reads its whole set.
A result whose way is busy moves to a free invalid way of its set, so results wait only in
sets that are full, or whose invalid ways are busy too.

The worst case is a way that every descriptor reads, for example because every descriptor
hits or evicts in that way. Take descriptors in the pattern two presented, one idle, with
the idle cycles at g, g+3 and so on, and descriptors at g+1, g+2, g+4, g+5. Such a way is
free only in the cycles g+1, g+4 and so on, in which S1 holds the idle slot. A descriptor
presented at g+1 reaches S3 at g+4, a free cycle, so it is written at once, 3 cycles after
it was presented. One presented at g+2 reaches S3 at g+5 and waits for g+7, a latency of 5.

A run of descriptors that all write one way, in different sets, then takes one free cycle
each, in order, because the oldest entry goes first.

.. list-table::
   :header-rows: 1

   * - Descriptor presented
     - g+1
     - g+2
     - g+4
     - g+5
   * - Way written in cycle
     - g+4
     - g+7
     - g+10
     - g+13
   * - Latency
     - 3
     - 5
     - 6
     - 8

A run that starts at g+2 is written at g+7, g+10 and g+13, with latencies 5, 6 and 8. So three
consecutive writes to one way meet 6 cycles when the run starts after an idle cycle, and two
when it starts one cycle later. Each further write in the run adds 3 cycles against 1.5 of
descriptor spacing. A scanner read that takes a free cycle of the way adds 3 cycles to every
write waiting there.

Writes later than 6 cycles still come from these cases:

- Hits on records that all sit in one way of full sets. Each hit reads its way in S1 and
  writes it back, which is two accesses of one single-port macro per descriptor, or 4/3 per
  cycle at line rate against a capacity of 1. The backlog grows until results overflow. An
  overflowing hit leaves its way invalid, so the flow's next descriptor misses without
  reading that way and only writes it. The overflows settle at a quarter of the
  descriptors, where the accesses match the capacity. A full cache holds 256 records in
  every way, so such a stream always exists. No read rule, write order or relocation
  changes the count, and only a second port or a hit that needs no read would.
- Misses into a full cache. Each miss reads its victim and writes the same way, and sets
  drawn at random still bring bursts in which a way is busy for longer than a result can
  wait. A full cache has no invalid way to relocate to, and the victim is fixed by the
  rule of the slice.
- Any traffic in full sets. Every narrowed lookup of a full set also reads the way updated
  longest ago, and a result whose way is busy has no invalid way to move to, so it waits
  behind the older entries of its way.

The requirement of 6 cycles is therefore missed, and the miss is listed as
``write_latency``. In the sign-off workload, which fills the cache, ``LATE_WRITES`` of the
four slices comes to 1.94% to 2.05% of the descriptors over eight seeds, and to 0.51% to
0.65% when every descriptor is a new flow into a full cache. The worst seen is 15, the
ceiling of the count, so no bound is known from measurement. The traffic and the figures
are in "Cambrian-FC specification", section "Descriptor to SRAM write".

Scanner and flush
-----------------

The scanner visits the records in the order of index i = 4 x set + way, from 0 to 1023 and
round again. Its aging pointer is 0 after reset and advances by one for each aging operation
issued. A flush has a pointer of its own.

An operation can issue only in an idle slot, a cycle in which the slice is out of reset and
no descriptor is presented. It is issued in idle slot c, and enters S0 in that cycle, when
both of these hold:

- the write buffer holds no entry of the operation's way at the start of cycle c;
- the FIFO has room for one eviction more than every operation already in flight can make.
  The records it holds in cycle c, plus one if an eviction is pushed at edge c, plus the
  operations of any kind (descriptors included) in S1, S2 and S3 in cycle c, must be 3 or
  fewer.

Every idle slot in which the operation does not issue holds it back. After 16 such slots
the operation is claimed, and it then issues in the first idle slot c in which the records
held in cycle c, plus one if an eviction is pushed at edge c, plus the scanner and flush
operations in S1, S2 and S3, are 3 or fewer. Waiting writes and descriptors in flight no
longer count, and descriptors' evictions leave the claimed operation its FIFO place (see
Eviction FIFO). The count returns to 0 at every issue and at reset. Without the limit, hits
on records of one way in full sets at line rate keep seven or more entries of that way
waiting at every idle slot, and new flows into full sets that evict faster than the top
drains keep the FIFO without room. Either would stop aging and flush for as long as the
stream lasts.

A claimed operation finds no scanner operation ahead of it in the pipeline, so it issues in
the 17th idle slot after the previous issue, unless the FIFO holds four records, counting a
push, in the cycle in which it is claimed. It then issues in the first idle slot after the
top takes a record. An idle slot comes every three cycles at line rate, so an operation
issues within 51 cycles of the previous one, provided that the top takes a record from a
full FIFO before the next idle slot.

Every index is issued, whether its way is valid or not, and the aging scanner runs whether
or not ``aging_enable`` is high. The scanner visits ways, not records. A record relocated
during a sweep can therefore be passed over by that sweep, or visited twice. Only a record
that is hit can move, so its last-seen age is then small. To miss the first-seen rule a
record would have to be hit in every sweep for 2^15 ticks, and it saturates after 4,095
packets, long before that. The operation issued is a flush operation while a flush is
active, else an aging operation.

A ``flush_start`` presented in cycle c makes the flush active from cycle c+1 with its pointer
at 0, also when a flush is already active. The flush is no longer active from the cycle
after it issues index 1023. Aging operations are not issued while a flush is active.

In S3 a flush operation evicts its record if the way is valid (cause flush). An aging
operation evicts it (cause aging) if the way is valid and either ``aging_enable`` is high and
the last-seen age exceeds ``aging_timeout``, or the first-seen age is 2^15 or more. Ages are
taken against the operation's own stamp, modulo 2^16. ``aging_enable`` and
``aging_timeout`` are registered on entry, so S3 in cycle k uses the values presented in
cycle k-1.

``flush_busy`` is high in a cycle in which a flush is active, a flush operation is in S1, S2
or S3, a flush eviction waits for its push, or the FIFO holds a flush record. It is
registered from the next state of each of these, so it is high from cycle c+1 for a
``flush_start`` in cycle c, and low from the cycle after the last flush record is taken at
the port.

Eviction FIFO
-------------

The FIFO holds four records. Four cover the evictions of the three operations in S1 to S3
and the one waiting for its push, which the scanner's room rule counts, and the top takes a
record in most cycles.

An eviction decided in S3 in cycle k is pushed at edge k+1. It is dropped instead when the
FIFO holds four records after edge k, that is when the records held in cycle k, plus the
push and less the pop at edge k, make four. A pop at edge k+1 does not count. A
descriptor's eviction keeps a place for each scanner or flush operation in S1 or S2 in cycle
k and for a claimed operation, and it is also dropped when those places and the records
after edge k make four or more. A record is popped at edge k when ``evict_valid`` and
``evict_ready`` are both high in cycle k.
``evict_valid`` and ``evict_data`` show the oldest record, so a record pushed at edge k+1
into an empty FIFO is shown from cycle k+2. For a descriptor presented in cycle c, an
eviction can therefore first show in cycle c+5. ``evict_data`` is undefined while
``evict_valid`` is low. Scanner and flush evictions are never dropped, because of the room
rule and the places kept for them.

Events
------

All event outputs are registered. For an operation that enters in cycle c:

.. list-table::
   :header-rows: 1

   * - Output
     - Cycle
     - High for
   * - ``event_descriptor``, and ``event_hit`` or ``event_miss``
     - c+4
     - every descriptor
   * - ``event_capacity``, ``event_saturation``
     - c+4
     - a descriptor's eviction, pushed or dropped; an overflow counts as saturation
   * - ``event_overflow``
     - c+4
     - a result that overflowed the buffer
   * - ``event_aging``, ``event_flush``
     - c+4
     - a scanner or flush eviction
   * - ``event_drop``, ``drop_packets``, ``drop_bytes``
     - c+4
     - an eviction dropped at the FIFO, with its counts
   * - ``event_write``, ``write_latency``
     - k+1
     - way writes in cycle k

Reset
-----

The slice registers ``rst_n`` once and uses only the registered copy. If ``rst_n`` is sampled
low at edge t, no descriptor presented in cycle t+1 or later is taken and no scanner
operation is issued, and at edge t+1 and every later edge of the reset the valid bits, the
pipeline, the write buffer, the FIFO, the scanner and flush pointers and every event output
are cleared. ``evict_valid``, ``flush_busy`` and the events are therefore low from cycle t+2.
If ``rst_n`` is then sampled high at edge E, the slice is out of reset from cycle E+1, and a
descriptor presented in cycle E+1 is the first taken. It sees an empty cache. The macros are
not cleared, because nothing is read from a way whose valid bit is clear.

Stamps
------

A descriptor's stamp is ``now`` in the cycle in which the descriptor is presented. A scanner
or flush operation takes ``now`` in its issue cycle. New records get the stamp as first and
last seen, and a hit sets last seen to it.

Scan and clock gating
---------------------

The slice declares four scan chains, which are stitched after placement, so ``scan_out`` is
tied low in the RTL. Clock gates, all with ``scan_en`` as test enable, cover the payload
registers of S1, S2, S3, the result and the eviction register, each buffer entry, each FIFO
entry and each set's group of four valid bits, which the set's partial tags and order
share, since they are written at the same edges. The enables of the buffer entries follow the
way choice at the end of the loop. A FIFO entry's gate opens whenever the entry may shift or
fill, without waiting for ``evict_ready``, which arrives late from the top. The other
enables come from registers or the descriptor port.

Size and timing
---------------

Synthesis at the slow corner, with the block's functional constraints, gives these figures.
They are estimates, because the way macros have a typical-only timing view.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells
     - 24,720
   * - registers
     - 8,282: valid bits 1,024, partial tags 2,048, update order 1,536, write buffer with
       its copies for S2 1,693, S3 with the result and eviction registers 1,136, FIFO 556,
       S1 and S2 244, scanner 26, reset, controls and ``flush_busy`` 19
   * - area
     - 9,854 um2, of which 5,504 um2 are the four macros
   * - setup at 1,119.9 ps
     - met by the estimate of the layout
   * - setup with the period cut to 950 ps
     - met by the estimate of the layout

The second run shows that the loop, like every path inside the slice, keeps at least 170 ps
(15%) of the period. That is the margin held for the later term of ``close_record``, which
synthesis keeps as a net of its own.

In the fixed outline of 149.04 by 114.48 um the floorplan gives a utilization of 58.7%, and
placement 64%, above the 53% that the floorplan targets allow.
