Flow-cache slice
================

The slice ``flow_slice`` keeps the flow records of one port. It holds four ways of 256 sets,
each way a ``fakeram_256x128`` single-port macro, with the 1,024 valid bits in flip-flops. A
descriptor or a scanner operation passes a four-stage pipeline (S0 to S3), which reads the
ways of its set, takes newer copies of them from the operations ahead and from the write
buffer, and updates or evicts one record in S3. Results go straight into their way when the
way is free, and otherwise wait in an eight-entry write buffer. Evicted records leave through
a four-entry FIFO. Ports, record formats and the rules of the slice are in "Interface of
Cambrian-FC", sections "Slice ports", "On-chip record", "Partial record" and "Rules of the
slice". This note gives the cycle schedule that a cycle-accurate model of the slice needs.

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
       bits of the set read; way reads issued (the macros read at edge c+1)
   * - S2
     - c+2
     - read data taken, replaced by newer copies from the result register and the write
       buffer (copied at the end of S1); tags, ages and the updated counts of every way
       computed
   * - S3
     - c+3
     - hit, way choice, update and eviction decided; a direct write made at edge c+3
   * - result
     - c+4
     - events of the operation shown; valid bits of the set written at edge c+4; eviction
       pushed into the FIFO at edge c+4

The pipeline never stalls, so each stage holds at most one operation and the order of
operations is kept. S3 therefore decides every operation against the exact state that all
earlier operations left, whatever the spacing. The result of the operation one ahead
reaches S3 through the result register, which closes the one-cycle loop of the slice.
Results two and three ahead reach S2 and S1 through the same register, and older ones are
in the valid bits, the buffer or the macros.

Way reads in S1
~~~~~~~~~~~~~~~

The valid bits read in S1 (cycle c+1) are those left by every operation that entered in cycle
c-3 or earlier. A descriptor reads every way that is valid by them, and a scanner or flush
operation reads only its own way, if valid. A descriptor reads no way when both of these
hold:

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

The same-flow loop
~~~~~~~~~~~~~~~~~~

S2 registers everything that does not depend on the operation one ahead: the tag matches,
the updated counts and saturation of each way, the order of the four last-seen ages among
themselves and against the stamp of the operation one ahead (with equal ages already
ordered from way fingerprint 1:0 upward), and the two ages that a scanner operation tests
on its own way. In S3 only the selects that depend on that result
remain: the valid bits and the record of its way, the hit, the way choice, the record
select, the buffer decision and the new valid bits. Evictions after an update are decided
by one condition (``close_record`` in the RTL), which is saturation in this revision, so
that a further term is one more input of one gate.

Way choice and update
---------------------

S3 applies the rules of the slice. These details are not given there:

- A descriptor's result that must be written but can neither be written directly nor merged
  into a waiting entry, while no entry is free, overflows. On a hit the updated record is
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
4. An S3 result that must be written and was not written in step 2 or 3 enters the buffer. It
   replaces the entry of the same set and way if one is waiting, else it takes the
   lowest-numbered entry that is empty at the start of the cycle or written in the cycle.
   If there is none, the result overflows.
5. An S3 operation that leaves its way invalid removes the entry of that set and way, unless
   step 2 writes it in the same cycle (its record is then written, and ignored).

A result must be written when a descriptor hits or allocates and does not evict the record.
The oldest entry of a way is the one that entered, or was renewed, first. An entry is renewed
when a fresh record (a miss) replaces it. A hit that replaces an entry keeps its age.

Each entry counts the cycles since its oldest descriptor was presented. The count is 4 in
the cycle after the entry enters or is renewed, rises by one each cycle, and stops at 15.
The latency of a write is the count of the entry written. It is 3 for an S3 result written
with no entry, and for a fresh record written over the waiting entry of its own victim,
because that word carries only the new descriptor. ``event_write`` is high in cycle k+1 for
every cycle k with at least one way write, and ``write_latency`` shows the largest latency
of that cycle's writes. Up to four ways can be written in one cycle, so ``LATE_WRITES``
counts cycles with a late write.

Write latency at line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Take descriptors in the pattern two presented, one idle, with the idle cycles at g, g+3 and
so on, and descriptors at g+1, g+2, g+4, g+5. When every descriptor reads every way, each way
is free only in the cycles g+1, g+4 and so on, in which S1 holds the idle slot. A descriptor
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

Scanner and flush
-----------------

The scanner visits the records in the order of index i = 4 x set + way, from 0 to 1023 and
round again. Its aging pointer is 0 after reset and advances by one for each aging operation
issued. A flush has a pointer of its own.

An operation is issued in cycle c, and enters S0 in that cycle, when all of these hold:

- the slice is out of reset in cycle c and no descriptor is presented in cycle c;
- the write buffer holds no entry of the operation's way at the start of cycle c;
- the FIFO has room for one eviction more than every operation already in flight can make:
  the records it holds in cycle c, plus one if an eviction is pushed at edge c, plus the
  operations of any kind (descriptors included) in S1, S2 and S3 in cycle c, must be 3 or
  fewer.

Every index is issued, whether its way is valid or not, and the aging scanner runs whether
or not ``aging_enable`` is high. The operation issued is a flush operation while a flush is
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
push and less the pop at edge k, make four. A pop at edge k+1 does not count. A record is
popped at edge k when ``evict_valid`` and ``evict_ready`` are both high in cycle k.
``evict_valid`` and ``evict_data`` show the oldest record, so a record pushed at edge k+1
into an empty FIFO is shown from cycle k+2. For a descriptor presented in cycle c, an
eviction can therefore first show in cycle c+5. ``evict_data`` is undefined while
``evict_valid`` is low. Scanner and flush evictions are never dropped, because of the room
rule.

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
     - an eviction dropped at a full FIFO, with its counts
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
entry and each set's group of four valid bits. The enables of the buffer entries follow the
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
     - 18,723
   * - registers
     - 4,668: valid bits 1,024, write buffer with its copies for S2 1,693, S3 with the
       result and eviction registers 1,126, FIFO 556, S1 and S2 229, scanner 21, reset,
       controls and ``flush_busy`` 19
   * - area
     - 8,489 um2, of which 5,504 um2 are the four macros
   * - setup at 1,119.9 ps
     - met by the estimate of the layout
   * - setup with the period cut to 950 ps
     - met by the estimate of the layout

The second run shows that the loop, like every path inside the slice, keeps at least 170 ps
(15%) of the period. That is the margin held for the later term of ``close_record``.
