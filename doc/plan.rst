Cambrian-FC specification
=========================

Cambrian-FC counts every packet of four 400GbE ports into per-flow records. Each port's
parser hands the block one 96-bit descriptor per packet, at most one per cycle and two per
three cycles sustained, with no way to hold it back. The block keeps a partial record of
each active flow on chip and adds the partials into a 256-bit line per flow in an off-chip
table, which it reads and writes over AXI4. A partial whose line belongs to another flow,
or whose read fails, leaves on a 256-bit export stream to the collector. Every packet taken
is counted exactly once across these places, and the few that cannot be (a record dropped
at a full slice FIFO, a line whose write fails) are counted in registers.

The block is built on ASAP7 for 892.9 MHz (period 1,119.9 ps) as two levels. The hardened
slice ``flow_slice`` is placed four times (``u_slice0`` to ``u_slice3``, west to east), one
per port. The top ``flow_cache`` holds the four slices, the write-combining queue, the
write-back engine, the export stream, the registers and the ring node.

What is seen at the ports and registers is specified in "Interface of Cambrian-FC", which
this note does not repeat. The cycle schedules are in "Flow-cache slice" and "Top level of
Cambrian-FC", and the layout of each level in "Slice implementation" and "Top-level
implementation".


Slice
-----

A slice has four ways of 256 sets. Each way is one ``fakeram_256x128`` single-port macro,
and a word holds the tag (fingerprint bits 63:8), last and first seen, packets, bytes and
the flag union. The set is fingerprint bits 7:0. The 1,024 valid bits sit in flip-flops, so
that an eviction only clears a flop and a lookup skips ways that hold nothing. Beside them,
flops hold a two-bit partial tag of each way (fingerprint bits 9:8) and the order in which
the four ways of each set were last updated (six bits per set). A miss in a full set evicts
the way updated longest ago.

An operation passes four stages:

- S0, the cycle in which the descriptor is at the port. It is registered with its stamp.
- S1 compares set and fingerprint with the three operations ahead, reads the valid bits,
  partial tags and order, and issues the way reads.
- S2 takes the macro data and replaces each word by a newer copy from the result register
  or the write buffer, and computes everything that does not depend on the operation one
  ahead.
- S3 decides hit, way, update and eviction against the result of the operation one ahead,
  and writes the result straight into its way when that way is free.

The one-cycle loop from the S3 result through the record select, the adder and the way
choice back into S3 is the slice's critical path. The set and fingerprint compares, the
tag matches and the update order are computed a stage earlier, so only selects sit on it.

Each way is single-port, and a way read in S1 cannot be written in that cycle. A lookup
therefore reads only the valid ways whose partial tag matches, and the way updated longest
ago when the set is full. If a descriptor of the same set is one or two ahead, whose result
S1 cannot see yet, it reads every valid way. A result whose way is busy is written into a
free invalid way of its set instead, and the way it leaves becomes invalid. A result that
cannot be written at once waits in an 8-entry write buffer, where a newer result for the
same set and way replaces the waiting one. The buffer writes the oldest entry of each free
way first. A result that
finds no entry free is evicted with cause saturation and counted. An aging scanner and a
flush walk the 1,024 records one way at a time in cycles without a descriptor, through the
same pipeline, so they are ordered against descriptors like descriptors. Evictions leave
through a 4-entry FIFO. The scanner issues only when the FIFO has room for every eviction
that the operations in flight could make. An operation held back for long claims FIFO
places for itself instead, and a descriptor's eviction that would take one is dropped, so
aging and flush never drop.

The exact rules (allocation order, victim, saturation, aging, the read rule in S1, the
write rules and the events) are in "Flow-cache slice".


Top
---

Each slice's eviction port ends in a two-entry buffer at the top, which is the same for
every slice. A round-robin arbiter moves one partial per cycle into a two-entry partial
FIFO in front of the queue.

The write-combining queue has 16 entries (derived below). Fingerprints sit in flops, the
merged records (138 bits) in three ``fakeregfile_32x46`` macros. A partial whose flow waits
in the queue is added to it, otherwise it takes the lowest-numbered free entry. The macros
have one read port, which drains and merges use in alternate cycles, so new flows are taken
one per cycle and merges one per two cycles. A merge that follows a write to the same entry
takes the written word. A drain clears the entry's fingerprint in the cycle it reads it,
so a later partial of that flow opens a new entry.

The write-back engine drains one entry at most once every two cycles: the oldest entry
whose line is not in flight. It reads the flow's line, adds the record when the line is
empty or owned by the same fingerprint, and writes the line back. A line owned by another
flow, or a read answered with an error, sends the record out the export stream instead.
An entry whose line is in flight waits in the queue, and younger entries of other lines
drain past it, so one slow line does not stop the queue. Reads and writes use separate spaces of 64 IDs.
The ``fakeram7_64x256`` line buffer holds the record of each outstanding read, one entry
per read ID, and is freed when the merged line is loaded for W. Lines waiting for B are
held with their write IDs in flops.

Registers sit in the core domain behind the ring node, which runs on ``ring_clk``. The
slices have no registers of their own, and report events to counters in the top.

Rules of ordering
~~~~~~~~~~~~~~~~~

These rules carry the invariant that every packet is counted once. The protocol models
below check them.

- One transaction per off-chip line. A line is in flight from its drain until its B, or
  until the record leaves for the export register when no write follows. The in-flight
  set is exactly the busy read IDs and the busy write IDs with their line indices.
- The drain compares each entry's line with the in-flight set before it reads the entry,
  and takes the oldest entry whose line is free. While an entry waits, partials of its flow
  still merge into it. Drains of one line, and so of one flow, keep allocation order.
- A full queue still takes a partial that merges into a waiting entry. A partial that
  needs a new entry waits at the queue input, and the buffers behind it fill.
- ``axi_rready`` falls while the response register cannot pass a response on, because the
  outcome (write or export) is known only from the data.
- A write answered with an error is counted in ``AXI_WRITE_ERRORS``, and its drained
  record is lost with it. The accounting takes the line to be left as it was by the
  controller, so only that record is lost.
- ``TABLE_BASE`` and ``TABLE_INDEX_BITS`` change the line of later drains only. They must be
  changed only while the queue is empty and ``STATUS`` bit 5 is set, or two drains of one
  line can be in flight under different indices.


Floorplan
---------

The block is a strip between the parser row (north) and the memory subsystem (south). From
west to east it holds a west margin, slice 0, a channel, slice 1, the top region, slice 2,
a channel, slice 3 and an east margin. Slices 2 and 3 are mirrored (MY), so every slice's
pin edge, and with it its eviction port, faces the top region.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - each port's descriptors above its slice, in the parser's pin order; ``clk`` and
       ``rst_n`` over the top region
   * - south
     - AXI4 and export (889 pins), centred under the top region
   * - west
     - ``time_base`` and the ring input, registered in the west margin
   * - east
     - ring output, registered in the east margin

In a slice the four way macros (16.72 by 84 um, pins on one long side on M4) stand
upright and flush with the south edge, in back-to-back pairs so that every pin side faces
a channel of logic. About 41 um of rows above them carry the pipeline, the write buffer,
the FIFO and all horizontal wiring, because no signal of the slice can cross a macro. The
top region holds the line buffer against the south edge, over the AXI pins, and the queue
macros in one column above it.

Slices route signals on M1 to M5 and end their supply straps on M5, so the top routes over
them on M6 and M7. M8 and M9 carry power. The end slices' eviction buses cross a channel
and the next slice on M6 and M7, about 175 um, with a register at each end.

The sizes below are the plan's, derived from the estimates. "Top-level implementation",
section "Derivation", gives the outline that the synthesized netlists set, which is what
the layout uses.

.. list-table:: Floorplan derivation
   :header-rows: 1

   * - Item
     - Arithmetic
     - Plan
     - From the frozen netlist
   * - slice die
     - 4 macros of 1,404.5 um2 = 5,618 um2, plus about 3,000 um2 of cells, at 53%:
       8,618 / 0.53 (frozen: 5,618 + 4,948 + 74 um2 of taps = 10,640 / 0.53)
     - 16,260 um2
     - 20,076 um2
   * - slice height
     - 84 um of macro plus 30 um of rows (frozen: plus 41 um)
     - 114 um
     - 125.28 um
   * - slice width
     - 16,260 / 114 (frozen: 20,076 / 125.28)
     - about 140 um
     - 160.272 um
   * - top region
     - 1,862 um2 of macros plus about 3,500 um2 of cells, over 114 um of height
     - 85 um
     - 119.664 um
   * - die width
     - 2 x 10 (margins) + 4 x 140 + 2 x 12 (channels) + 85
     - about 690 um
     - 804.816 um
   * - die height
     - 114 + 2 x 4 um
     - about 122 um
     - 133.92 um
   * - aspect
     - width / height
     - 5.7:1
     - 6.0:1

The slice outline is derived from the netlist at RTL freeze (``239fd23``) by
``flow/floorplan.py derive``. Cells count with every flip-flop at the area of its scan twin,
and the taps at the 74 um2 that the slice of release 1.1 placed. The height is set to the
macros and 41 um of rows above them, rounded up to 2.16 um, and the width follows, rounded
up to 0.432 um. The targets check reads 53.1% at RTL freeze, since the new outline's own
taps come to 86 um2. Sign-off holds the die at 20,100 um2 or less.

The first outline, 149.04 by 114.48 um, was derived from the netlist before the narrowed
reads (see "Descriptor to SRAM write"), which added 3,584 flops of partial tags and update
order and took the cells from about 3,000 to 4,948 um2. It held 62.4% at RTL freeze. The
added area goes mostly to the rows above the macros. In the routed slice of release 1.1,
1,667 of the 1,810 horizontal edges over capacity in global routing lay there, because the
macros block M1 to M4 and every wire between channels crosses above them. The added width
goes to the middle channel, which was placed to 57% against 27% and 34% in the outer ones
(run record ``runs/slice-27-outline.rst``).

The channels between slices stay at 12 um or less (11.66 um), so they hold repeaters and
the top's wires and no logic. The south pins fit under the top region: 889 pins at
0.096 um, alternating M5 and M7, take 85.3 um of its 119.7 um.


Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1,119.9 ps (892.9 MHz), 10 ns in shift
     - slices, queue, engine, ports, registers and counters
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - ring node only

There are two modes. In ``func`` both clocks run at their own rate and ``scan_en`` is low.
In ``shift`` both run at 10 ns and ``scan_en`` is high. The clocks meet only in the ring
handshake. The request, the node's ready flag, the acknowledge and the core's
out-of-reset flag each cross through a ``sync_bit`` (two flops), and the address, data and
response words are held stable while the handshake that carries them is raised.

Clock gating uses only ``rtl/clock_gate.sv`` (``ICGx1_ASAP7_75t_R``), whose test enable is
``scan_en``, so every gated register shifts. Gates cover the pipeline payload, each buffer
and FIFO entry, each set's group of valid bits, and the top's counters and queue entries.

Full scan uses 24 chains, each in one clock domain, so no lockup latch is needed: four per
slice (``scan_in`` bits 4s+3 to 4s), seven for the top's ``clk`` domain (16 to 22) and one
for ``ring_clk`` (23). The reset synchronizers' flops and the first flop of each
synchronizer are in no chain. ``test_mode`` bypasses both reset synchronizers, so the reset
pins drive the logic directly in scan.


Resets
------

Each domain has its own reset, asynchronous at the pin and released through a
``reset_sync`` in that domain. Every other flop has a synchronous reset or none, because
the ASAP7 scan flops have no asynchronous one.

- A core reset (``rst_n``) alone clears the valid bits, the pipelines, the queue, the engine
  and every register and counter. No descriptor is taken while it lasts, and the AXI and
  export valid and ready outputs are low. The ring node keeps running and answers an access
  to a core register with status 1. ``rst_n`` is the ARESETn of the AXI4 port, so the far
  controller's port is reset with it, and no response arrives for a transaction issued
  before it.
- A ring reset (``ring_rst_n``) alone clears only the ring node. The core keeps its
  configuration, counts and records, and an access already seen by the core completes
  there with its response lost.

The cycles at which each domain leaves reset, and the first transfer taken after it, are
in "Interface of Cambrian-FC", section "Resets".


Late change: end-of-flow export
-------------------------------

The base revision goes without end-of-flow export. With it, a descriptor carrying FIN (bit
80) or RST (bit 82) updates its record and evicts it in the same pass, freeing the way.
It goes in after netlist freeze, as an ECO script on the routed slice that all four
instances use, with the clock tree, the SRAM placement and the pins frozen and under 1% of
the slice's instances (about 280 of the 28,300 cells of the placed slice) added or moved.

In the slice the eviction after an update is already one condition (``close_record``),
which is saturation in the base revision. The change adds FIN or RST of the descriptor in
S3 to it. The flags already travel with the descriptor to S3 for the flag union, so the
term is one more input of the gate that forms ``close_record``. No new flop is needed.
Since the narrowed reads, ``close_record`` also feeds the relocation choice, the macros'
write enables and the clock-gate enables of the buffer entries, so the term sits ahead of
them rather than at the end of the loop. Synthesis with the period cut to 900 ps still met
timing, so the loop keeps about 220 ps of the period for it (see the loop budget below).

The ECO follows these rules, which keep every other rule of the slice as it is:

- The eviction has cause aging (1) and counts in ``EVICT_AGING`` only, also when the same
  descriptor saturates the record. The term therefore also reaches the cause bits and the
  inputs of ``event_aging`` and ``event_saturation``. The 2-bit cause and the top are
  unchanged.
- A hit with FIN or RST evicts the updated record and leaves its way invalid, as a
  saturation does.
- A miss with FIN or RST evicts its one-packet record and leaves the set unchanged, with
  no allocation and no capacity eviction, as an overflowing miss does. Otherwise a miss into
  a full set would make two evictions in one operation, which the FIFO room rule of the
  scanner does not count.

Both paths already exist in the base revision, so the pipeline model covers them.


Derivations
-----------

Write schedule and buffer size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At line rate the port pattern is two descriptors and one idle cycle. With P = 2 partial tag
bits a descriptor reads 1.4 ways on average while its sets keep free ways (384 flows a
port, run slice-24) and 1.7 when every descriptor misses in a full cache, against 2.3 and
3.9 when every valid way is read. A way is then busy in S1 for descriptors in about
1.4 x 2/3 / 4 = 0.23 of the cycles (1.7 x 2/3 / 4 = 0.28 in the full cache) and takes
2/3 x 1/4 = 1/6 write per cycle. The scanner issues in the idle third of the cycles and
reads its way when that way is valid, which adds up to 1/3 x 1/4 = 1/12 (0.08) of the
cycles of each way, the whole 1/12 in a full cache. A way's macro is therefore used in up
to 0.48 of the cycles while the sets keep free ways and 0.53 in the full cache. A result
whose way is busy moves to a free invalid way of its set, so results wait only in sets with
no free invalid way.

The scanner's issue rule looks only at waiting buffer entries, not at results still in S1
to S3, so a scanner read can take a free cycle that such a result needs. When every lookup
reads one way, hits of that way presented at g+1 and g+2 followed by a scanner read of it
issued at g+3 are written with latencies 6 and 8 instead of 3 and 5. We keep the rule,
because the case costs latency only. Its share of the late writes in a full cache was not
measured.

The buffer is sized for the case that narrowed reads do not help, a way that every lookup
reads, as when every lookup read every way. S1 then holds the idle slot one cycle in three,
and in that cycle no lookup reads the way, so it has one free cycle in three. A descriptor
in the first slot reaches S3 in a free cycle and is written straight, 3 cycles after it was
presented. One in the second slot reaches S3 a cycle later and waits for the next free
cycle, 5 cycles after it was presented.

Descriptors spread over the four ways load each way with 2/3 x 1/4 = 1/6 write per cycle
against a capacity of 1/3, so the buffer is needed only for clusters. Merging bounds the
case of one flow at line rate: its results replace one another in a single entry, which
needs one free cycle in three.

We size the buffer for clusters over all four ways. In a frame of three cycles a way
receives two, one or no writes with probabilities 1/16, 6/16 and 9/16 and loses one, so
its backlog rises one step with probability 1/16 and falls with 9/16. The backlog of one
way then exceeds k entries with probability about 9^-k, so the four ways together rarely
hold more than a few. The count of write latencies below, which follows the buffer cycle by
cycle, needed more than 8 entries about once in 170,000 frames (4 times in 2 million
cycles), and more than 4 in one cycle of about 1,800. Eight entries keep overflows rare at
sustained line rate with no merging. An overflow costs no accuracy, only an early eviction
that the queue merges. With narrowed reads and relocation no stream of run slice-24
overflowed, except the one that no buffer serves (below).

Descriptor to SRAM write
~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is a write within 6 cycles of the descriptor. A run of descriptors that
write one way in different sets, with every lookup reading that way, takes one free cycle
each, oldest first.

.. list-table:: Run on one way, starting in the first slot (idle cycle at g)
   :header-rows: 1

   * - Descriptor presented
     - g+1
     - g+2
     - g+4
     - g+5
   * - Written in cycle
     - g+4
     - g+7
     - g+10
     - g+13
   * - Latency
     - 3
     - 5
     - 6
     - 8

Three consecutive writes to one way meet 6 cycles and the fourth takes 8, when the run
starts in the first slot. A run that starts in the second slot takes 5, 6 and 8. With full
reads the plan estimated the late fraction from runs of four alone, (1/4)^3 = 1/64. The
second slot makes it larger. A second-slot descriptor is late whenever one older entry
still waits on its way at its first free cycle, and that happens when the first-slot
descriptor before it went to the same way and was itself held back, so about 1/4 x 1/4 =
1/16 of second-slot descriptors are late from that case alone. Counting the write rules of
"Flow-cache slice" over 1.3 million descriptors with the ways drawn evenly and no merging
gives 7.3% of descriptors later than 6 cycles (about one in 14), with the latency
distributed as 3 (33%), 5 (45%), 6 (15%), 8 (5%), 9 and more (2%).

Full reads leave far more writes late, so we narrowed the reads and added relocation, as
described under "Slice" above and in "Flow-cache slice". Run slice-24 compared the
candidates in the reference model, all at line rate, on the recorded inputs of a workload
of 4,200 descriptors a port over 384 flows, which never fills the cache, and on two streams
of our own:

.. list-table:: Late writes (above 6 cycles), run slice-24
   :header-rows: 1

   * - Stream
     - Full reads
     - Partial tags and order, P = 2
     - With relocation, P = 2
   * - 384 flows a port (cache not full), late cycles and worst
     - 229, 13
     - 75, 11
     - 0, 6
   * - every descriptor a new flow (full cache), share of way writes and worst
     - 7.06%, 15
     - 0.46%, 11
     - 0.42%, 11
   * - hits on one way of 64 sets with free ways, late cycles and overflows
     - 4,483, 1,504
     - 4,483, 1,504
     - 0, 0
   * - hits on one way of 64 full sets, late cycles and overflows
     - 4,483, 1,504
     - 4,483, 1,504
     - 4,483, 1,504

In the full cache the way writes equal the descriptors (39,998, with no overflow).
Relocation acts there only while the cache fills. With seed 1, 73 misses relocated in the
first 4,933 cycles and none after, because a full set has no invalid way. Those misses
leave records in other ways, which changes every later victim and the way that each later
miss writes, so the two columns differ by chance and not by a gain from relocation. Over
seeds 1 to 4 the share lies between 0.38% and 0.46% without relocation and between 0.40%
and 0.52% with it.

Three partial tag bits give the same figure for the 384 flows and 0.27% in the full cache,
and cost 1,024 flops more, so we take P = 2. The partial tags and order add 3,584 flops.
Synthesis gives 24,463 cells and 8,281 registers, against the 23,000 cells that the plan
first assumed, and placement about 28,400 cells at 54.6% of the outline derived from it
(see "Floorplan").

The sign-off workload of the top testbench runs into a full cache. Each port offers 40,000
descriptors at two in three. The first 2,000 of a port are new flows, which fill every
slice within about 7,000 cycles. After them 5% of the descriptors are new flows, kept in a
pool of at most 900 a port, where a new flow replaces a random member once the pool is
full. The others pick a pool member, half of them among its 16 newest and half uniformly.
One descriptor in 100 carries FIN or RST, aging runs with the default timeout, and the
memory answers after 100 cycles and is always ready. The run fails unless every slice
holds 95% of its ways within the first fifth of the run and makes 2,000 capacity
evictions. The other streams below come from a scratch copy of the test that takes its
traffic from plusargs.

.. list-table:: Late writes of the base RTL in a full cache, four slices at two in three
   :header-rows: 1

   * - Traffic
     - Seeds
     - Late share
     - Worst
   * - sign-off workload
     - 1 (the bench's)
     - 1.94% (3,106 of 160,000)
     - 14
   * - sign-off workload
     - 1 to 8
     - 1.94% to 2.05%
     - 13 to 15
   * - the same without the first 2,000 new flows (95% full only after edge 54,000 of
       62,000)
     - 1 to 4
     - 0.77% to 0.81%
     - 11 to 14
   * - every pick uniform
     - 1 to 4
     - 1.32% to 1.46%
     - 12 to 15
   * - pools of 4,000 flows, 15% new
     - 1 to 4
     - 1.24% to 1.30%
     - 13 to 14
   * - every descriptor a new flow, 20,000 a port
     - 1 to 4
     - 0.51% to 0.65%
     - 11 to 12

The late share is ``LATE_WRITES`` of the four slices over the descriptors. ``LATE_WRITES``
counts cycles with a late write rather than records, so the share of records written late
can be higher. The worst is the highest ``MAX_WRITE_LATENCY`` of the four slices. That
count stops at 15, so a worst of 15 means 15 or more. The figures of the revised revision
are in "Late change as an ECO", section "Write latency of the revised revision".

The design misses the requirement of 6 cycles. The miss is listed as ``write_latency``, and
as the goal ``bench_max_write_latency`` of both top configurations. The worst latency seen
is 15, the ceiling of the count, so no bound on the latency is known from measurement.

Late writes come from contention that the single-port ways cannot avoid:

- Hits on records that all sit in one way of full sets. Every hit reads its way and writes
  it back, two accesses of one macro per descriptor, or 4/3 per cycle at line rate against
  a capacity of one, which is 3/2 accesses per descriptor. The backlog grows until the
  buffer is full, and results then overflow. An overflowing hit evicts its record and leaves
  the way invalid, so the flow's next descriptor misses without reading the way, because an
  invalid way is not read, and only writes it. With a share x of descriptors overflowing,
  the way is read for 1 - x and written for 1 - x of them, and 2 (1 - x) = 3/2 gives
  x = 25% (1,504 of 5,998 in run slice-24, or 1,520 with the scanner's hold limit, whose
  reads take some of the way's cycles). A full cache holds 256 records in every way, so
  the stream always exists. No read rule, write order, relocation or fixed mapping of ways
  to macros changes the count. Only a second port, more banks per way or a hit that needs
  no read would.
- Misses into a full cache. Each miss reads its victim and writes the same way, about 0.45
  accesses per macro per cycle, and 0.53 with the scanner's reads. Sets drawn at random
  still bring bursts in which a way is busy, and reads always win because the pipeline
  cannot stall. There is no invalid way to relocate to, and the victim is fixed.
- Hits and misses of any traffic in full sets. Every narrowed lookup of a full set also
  reads the way updated longest ago, and a result whose way is busy has no invalid way to
  move to. It waits for a free cycle of its way behind the older entries of that way.

The late writes of the sign-off workload were not traced one by one, so the share of each
cause is not known. Of the streams in the table, new flows alone give the lowest share and
the sign-off workload, whose picks go half to the 16 newest flows of a pool, the highest.

With single-port ways the requirement cannot hold for every legal stream. Unless the macros
change, it would have to be stated as a share of writes in named traffic. The item stays
open (see "Design review of Cambrian-FC").

Aging sweep
~~~~~~~~~~~

The scanner visits 1,024 records, one per cycle without a descriptor. At line rate that is
one cycle in three, so a sweep takes 3 x 1,024 = 3,072 cycles while nothing holds the
scanner back, and with the port idle 1,024 cycles. A tick of the time base is at least 4,096
cycles, so every way is then examined at least once per tick at line rate.

A scanner or flush operation is held back in a cycle without a descriptor when a write of
its way waits or the FIFO lacks room for every operation in flight. Either can last as long
as the traffic does. Hits on records of one way in full sets keep writes of that way
waiting at every idle cycle, and new flows into full sets evict faster than the top drains
and keep the FIFO full. The operation is therefore held back for at most 16 such cycles.
It then claims its FIFO place, which descriptors' evictions may no longer take, and issues
in the next cycle without a descriptor, or, if the FIFO was full of records when it claimed,
in the first such cycle after the top takes one. At line rate a cycle without a descriptor
comes every three cycles, so the claim falls 48 cycles after the previous issue. When the
top takes one of the slice's records at least every G cycles, the first take after the
claim follows within G cycles, and the operation issues by the first cycle without a
descriptor that is at least 49 + G cycles after the previous issue:

- With one slice overloaded the top takes one of its records every two cycles. An operation
  issues within 51 cycles, and a sweep or a flush takes at most 17 x 3,072 = 52,224 cycles,
  under 13 ticks.
- With all four slices overloaded the top still takes one record every two cycles, but
  grants the slices in turn, so it takes one of each slice's records every eight cycles.
  An operation issues within 57 cycles, and a sweep or a flush takes at most
  19 x 3,072 = 58,368 cycles, under 15 ticks.

A stream of hits holds back only the 256 indices of its way, and its sweep takes at most
3 x (768 + 17 x 256) = 15,360 cycles, under 4 ticks.

A record that moves to another way during a sweep can miss that sweep, but it moves only
after a hit, which renews its last-seen stamp, and it would have to miss 2^15 sweeps in a
row to escape the first-seen rule, while it saturates after 4,095 packets. A record is
therefore evicted within one sweep after its last-seen age passes ``AGING_TIMEOUT``, which
is one tick while nothing holds the scanner back, and at line rate at most 13 ticks with one
slice overloaded and at most 15 with all four. The first-seen rule (age 2^15 or more) acts
long before a 16-bit stamp wraps at 2^16 ticks. A top that stops taking records, behind a
full queue, stops the sweep until it takes one again. The 2^15 ticks of margin (at least
1.3 x 10^8 cycles) absorb any such delay.

Queue rates and depth
~~~~~~~~~~~~~~~~~~~~~

The queue takes one new flow per cycle and one merge per two cycles, and the engine drains
one record per two cycles. Sustained eviction faster than one record per two cycles cannot
be drained, so the queue exists for bursts, and the burst it absorbs scales with its depth.

The requirement accepts 16 to 32 entries, chosen to bring the top nearest its planned size.
Trial synthesis at the slow corner (RVT, slices as black boxes) gave these counts for the
top, against the planned 17,000 cells of its own:

.. list-table:: Trial synthesis of the top
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
   * - 32
     - 36,241
   * - 24
     - 34,378
   * - 16
     - 32,442

Depth 16 comes nearest, so ``QUEUE_DEPTH`` is 16. Every depth lies far above the plan,
because the in-flight line table (2 x 64 indices of 24 bits), the counters and the port
registers dominate rather than the queue. The current top netlist has 33,852 cells against
a ceiling of 34,000 in the sign-off limits, 2,217 more than before the drain rule's
per-entry line state and age order.

The plan gave the top about 17,000 cells of its own. A trial synthesis that keeps each
module (``make top-units``, slow corner, slices as black boxes, at commit ``3c06384``'s RTL)
gives 33,692 cells, against 33,926 for the flat netlist, so we plan the top at 34,000
cells. The table gives each unit and what makes it large.

.. list-table:: Trial synthesis of the top by unit
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - What dominates
   * - ``top_queue``
     - 1
     - 12,937
     - 2,404
     - 16 entries of fingerprint (64 bits), line index (24), holder and partial count,
       each compared with the waiting partial in one cycle, the per-entry in-flight state
       and age order of the drain rule, and the record adders of the merge
   * - ``top_counter``
     - 55
     - 6,973
     - 1,760
     - one 32-bit counter per event and slice, each with its own increment and read port
       on the ring
   * - ``top_engine``
     - 1
     - 6,552
     - 4,398
     - the in-flight line table (2 x 64 line indices of 24 bits, 3,072 flip-flops) and
       the state of 64 read and 64 write IDs
   * - ``top_skid_buffer``
     - 4
     - 2,220
     - 1,100
     - two 138-bit places per slice, at each end of the eviction buses
   * - ``top_registers``
     - 1
     - 2,137
     - 569
     - the read selection over the counters and the configuration registers
   * - ``flow_cache``
     - 1
     - 1,871
     - 69
     - the arbiter's selection of the four eviction buses, stamp widening and glue
   * - ``line_buffer_ram``, ``queue_ram``
     - 2
     - 590
     - 0
     - wrappers: write-data selection and bit enables around the macros
   * - ring node, synchronizers, clock gates, arbiter
     - 16
     - 412
     - 146
     - ring node shift registers and the synchronizers

The plan counted about 7,000 flip-flops for the top. The netlist has 10,446, of which the
in-flight line table holds 3,072 and the counters 1,760, and the queue's compares and
merge adders add about 10,000 cells of logic beyond its flip-flops. The sign-off limits'
ceiling of 34,000 cells for the top's own logic still holds. Nothing was removed to reach
the old estimate, because each unit serves a stated function.

The tolerated burst at 16 entries:

- All four slices evicting new flows at the arbiter's rate of one per cycle: the queue gains
  1/2 entry per cycle and is full after about 32 cycles and 32 partials. About four
  partials are then on their way from the slices to the queue, one in each of the four
  stages after S3 (eviction register, slice FIFO, eviction buffer, partial FIFO). Of the 26
  places in the top's eviction buffers (4 x 2), the partial FIFO (2) and the slices' FIFOs
  (4 x 4), about 22 are left, and they fill at 1/2 per cycle in about 44 cycles. About 76
  partials in a row are taken before a slice has to drop.
- One slice alone at its peak of two evictions per three cycles: the queue gains 1/6 entry
  per cycle and is full after about 91 cycles and 60 partials. About three partials are
  then on their way in the same four stages, so that slice's 8 places of buffering (FIFO,
  eviction buffer and partial FIFO) have about 5 left, which last about 30 cycles (20
  partials). About 80 partials in a row are taken.

These figures hold while the engine drains one record every two cycles (see "Outstanding
transactions" below). At 32 entries the four slices' burst grows by about 32 partials and
one slice's by about 60, not 64: the burst holds that slice's scanner for 16 idle slots
within about 50 cycles, after which each scanner operation keeps a FIFO place from the
descriptors (see "Aging sweep"), and over the longer burst this costs a few partials.
Merges need no entry and do not count against these figures.

Outstanding transactions
~~~~~~~~~~~~~~~~~~~~~~~~

At one drain per two cycles, a resource held for H cycles per drain needs H/2 entries.
With a memory that answers R and B 100 cycles after AR and AW:

.. list-table:: Lifetime of a drain (schedule of "Top level of Cambrian-FC")
   :header-rows: 1

   * - Resource
     - Held for
     - Busy at L = 100
     - Entries
   * - read ID and line-buffer entry
     - L + 4 cycles
     - 52
     - 64
   * - write ID and in-flight entry
     - L + 2 cycles
     - 51
     - 64

A drain needs a read ID that was free in the cycle before it, and an ID freed at edge m is
free from cycle m+1, so each read ID serves one drain every L + 6 cycles. The 64 read IDs
and line-buffer entries therefore sustain full rate up to a read latency of
2 x 64 - 6 = 122 cycles, 22 cycles above the testbench's memory. Had an entry been held
from AR to B, as first planned, it would be busy about 2L + 4 = 204 cycles and 64 entries
would sustain only 64 / 204 = 0.31 drains per cycle. The in-flight set holds about 103
lines at L = 100.

Loop path at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same-flow loop is one cycle from the S3 result register back to it. At SS, 0.63 V and
100 C, with ``DFFHQNx1_ASAP7_75t_R`` timing from the kit's slow-corner Liberty:

.. list-table:: Loop budget
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1,119.9
   * - setup uncertainty
     - -30
   * - clock to output (about 20 ps clock slew, light load)
     - -95
   * - setup of the capture flop
     - -20
   * - skew between launch and capture in one leaf group
     - -20
   * - left for the data path, derated
     - 955
   * - logic at the corner, after the 5% derate (955 / 1.05)
     - about 910

The first path out of a way macro has 240 ps of the macro (218 ps, plus 10% derate for its
typical-only timing view) ahead of about 800 ps for the tag compare, which ends in an S2
register. Synthesis of the slice with the narrowed reads still met timing with the period
cut to 950 ps and to 900 ps, so the loop, with the relocation choice and the write enables
at its end, keeps about 220 ps (20%) for the later term of the ECO. With the period cut to
850 ps it misses by 89 ps, first on the path from the set select of S1 through the read
enables into the write schedule of S3, which is not on the loop ("Flow-cache slice",
section "Size and timing"). These figures rest on a typical-only SRAM model and are
estimates.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop limit is 2.5% per rail for the whole block. A slice's drop adds to the
drop of the top's grid that feeds it, so the limit is divided between the levels: 1.0%
inside a slice and 1.5% in the top, each judged by sign-off at its own level. The top takes
the larger share because its M8 and M9 grid carries the current of all four slices along
the strip, while a slice's M5 straps (every 5.4 um, at most 2.7 um of rail from a via
stack) are short.

The macros are counted at the specification's figures:

.. list-table:: Macro power
   :header-rows: 1

   * - Level
     - Macros
     - mW
   * - slice
     - 4 x ``fakeram_256x128`` at 3 mW
     - 12
   * - top
     - ``fakeram7_64x256`` at 3 mW, 3 x ``fakeregfile_32x46`` at 1 mW
     - 6
   * - block
     - 4 slices and the top
     - 54

Cell power comes from the activity of the sustained workload run.


Protocol models
---------------

The ordering of the eviction path and the forwarding of the slice pipeline are checked
with two Murphi models (``model/murphi``, run by ``make model`` outside CI). Each model is
at the smallest size at which requests collide, and each run must finish in five minutes.
A run that takes longer is a miss.
``make model`` also runs one seeded fault per check and requires each to be caught by that
check, so every check has been seen to fail.

Message model
~~~~~~~~~~~~~

``messages.m`` holds two slices, three flows of which two share one off-chip line, a
queue of two entries taking at most two partials each, two read IDs and two write IDs, and
five descriptors in all. The oldest queue entry whose line is not in flight drains, as in
the design. Slices evict whole records, and a forced eviction that meets a full slice FIFO
is dropped. The far controller answers reads and writes in any order, and
any response can be an error. The collector takes exports at any time. A message that a
state does not expect is an error.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` steps the slice cycle by cycle, one rule firing per clock, with S0 to S3,
the result register, the valid, partial-tag and order flops, the way macros, the write
buffer in age order, the eviction register and FIFO, and the aging scanner. It follows the
schedule of "Flow-cache slice": the read rule in S1 with its narrowed and full reads, the
buffer copy and result register in S2, the order taken in S1 and brought up to date in S2
and S3, write steps 1 to 6 with renewal and relocation, the overflow rule, and the
scanner's room rule with its claim after any number of idle cycles held back. Descriptors
come at most two in three cycles. A reference state of the set, with its order, is updated
beside the pipeline in S3 order. A partial tag is one bit, so flows 0 and 2 share one and a
lookup can read a way that does not hold its flow. With two ways the order is the way
updated longest ago. The order flops have no reset, so every start value is tried, and a
partial tag is undefined while its way is invalid, so that any use of it stops the search.

Two sizes are run, both with the four-entry FIFO of the design. One set, two ways, three
flows and a one-entry buffer, with packet counts that saturate at 2 and a one-bit time
base, reach narrowed reads with false matches, full reads, capacity evictions by the order,
aging and overflows. The time base may tick in any cycle, but at most once while an
operation passes S1 to S3, since the design's ticks are thousands of cycles apart. Two sets
with a two-entry buffer, packet counts that saturate at 3 and a held time base reach
relocated hits and misses and two entries waiting on one way. At 2 every hit saturates and
frees its way, so no hit could relocate, and a ticking time base at 3 made the search about
12 million states.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Check
     - Seeded fault that it catches
   * - messages
     - one transaction per line, over AR, R, AW/W and B
     - a line released when W is sent instead of at B
   * - messages
     - every packet in exactly one place, per flow and in every state
     - a line owned by another flow written anyway
   * - messages
     - the eviction path drains: from every state, a state with every queue, channel and
       register empty is reachable (deadlock and livelock)
     - a line not released when its record is exported
   * - messages
     - one open queue entry per flow
     - no merging in the queue
   * - messages
     - a line holds only flows of its own index
     - a write sent to the wrong line
   * - messages
     - an R or a B with no transaction outstanding is an error
     - a controller that sends a stray R, or a stray B
   * - pipeline
     - S3 decides as the reference does (hit, way, victim, new record, eviction)
     - S1 without the buffer copy
   * - pipeline
     - S3 never hits a record that nobody read or forwarded
     - a descriptor that reads nothing when it matches the operation three ahead
   * - pipeline
     - S3 never scans a way that nobody read or forwarded
     - S2 without the result register
   * - pipeline
     - S3 never chooses a victim that nobody read or forwarded
     - S3 that takes no word of a full set; a narrowed read behind a descriptor of the
       same set
   * - pipeline
     - S3 sees the reference's update order in a full set
     - S2 order without the result register
   * - pipeline
     - no way is written in a cycle in which S1 reads it
     - relocation into a way that S1 reads
   * - pipeline
     - at most one write per way and cycle
     - relocation into a way for which an entry waits
   * - pipeline
     - the partial tags hold the tags of the valid ways
     - a relocated record written without its partial tag
   * - pipeline
     - S3 sees the reference's valid bits
     - S2 valid bits without the S3 result
   * - pipeline
     - valid flops, buffer and macros hold the reference after every cycle
     - a new record written into the next way
   * - pipeline
     - no tag in two ways of the slice's own state
     - a match in the last way ignored; a relocated hit that leaves its old way valid
   * - pipeline
     - one buffer entry per set and way
     - a result that joins the buffer instead of replacing its entry
   * - pipeline
     - a scan eviction never finds the FIFO full
     - the room rule without the operations in S1 to S3; a descriptor's eviction that
       keeps no place for the scanner's operations in S1 and S2; one that keeps none for a
       claimed operation (each run with a two-entry FIFO, where the search reaches it
       sooner)

Order is covered by the first two checks of the message model, since a drain that read a
line before the previous write to it landed would lose that write's packets.

Results
~~~~~~~

.. list-table:: ``make model``, two threads
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - messages
     - 929,363
     - 44 s
     - no error
   * - pipeline, one set
     - 2,458,016
     - 201 s
     - no error
   * - pipeline, two sets
     - 2,024,012
     - 150 s
     - no error

The whole of ``make model``, with the compiles and the seeded faults, took 800 s with one
other search running beside it. Seeded faults run on one thread, so that the search order,
and with it the check that fails first, is the same in every run. Each is caught within
seconds, except the room rule (56 s), the kept places (13 and 34 s), the S1 read without
the buffer copy (42 s) and the lost line release (81 s, because the liveness check follows
the full search).

The revised revision's pipeline searches run apart, by ``make murphi-revised`` ("Verification
checks of Cambrian-FC", section "Revised revision"). Both of its searches run past five
minutes, so they miss the rule above and are listed as open in the README.

Findings
~~~~~~~~

The pipeline model found three faults in the slice as first planned. Each is fixed in the
schedule of "Flow-cache slice", kept as a seeded fault, and has a testbench case (see
"Design review of Cambrian-FC"):

- A descriptor that matched the operation three ahead read no way. That operation's
  result is written straight in the cycle of the read and is then in neither the buffer
  nor the result register. Failing case: one new flow presented at cycle c and again at
  c+3, nothing else. The second descriptor misses its own record and allocates a second
  copy. The read rule now uses only the operations one and two ahead.
- S2 took no copy of the result written straight in the previous cycle. Failing case: a
  new flow at cycle c and again at c+2. The first allocates an invalid way and is written
  straight in the cycle in which the second, whose valid bits do not yet show it, reads
  nothing from that way. The result register now feeds S2 as well as S3.
- A scan could be issued in the cycle in which a forced eviction took the last FIFO place,
  and its aging eviction then found the FIFO full. The scanner now counts every operation in
  S1 to S3 and the eviction waiting for its push against the FIFO's room.

A fourth case was found in a simulation of the slice alone rather than by the model: a
descriptor that read nothing behind a same-flow miss that overflowed needed a victim. The read rule
therefore also asks for as many invalid ways as descriptors of the set one and two ahead.

With the partial tags, the order and relocation the model found no fault in the rules of
"Flow-cache slice" as written. One rule came from the slice model instead: a hit timed to
meet the flush operation on its way in S1 was relocated into a way the flush had already
passed, and its record outlived the flush, so no result is relocated while ``flush_busy``
is high.

In writing the models we decided the points under "Rules of ordering" and these:

- An overflowing miss evicts its new record and leaves the set unchanged, so one operation
  makes at most one eviction. The late change keeps this (see above).
- An eviction removes the waiting buffer entry of its set and way, unless that entry is
  written in the same cycle.
- The valid bits that S2 uses are those of the flops as they stand plus the S3 result, so
  evictions need no buffer entry.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Cycle timing of the top. The message model sends AW and W as one message and moves a
  response on in one step. The queue's alternation of drains and merges on the read port,
  the merge that meets a drain in its read cycle, and the two-cycle drain spacing are left
  to the testbench.
- Resets of either domain, left to the testbench.
- Two ticks of the time base while one operation passes S1 to S3. The design cannot make
  them, and with a one-bit stamp the second would hide the first.
- Flush operations. The pipeline model issues aging operations only. A flush operation
  differs only in its eviction condition, which the aging condition covers when the time
  base ticks. So the rule that no result is relocated while ``flush_busy`` is high is not
  checked here. The slice model's unit test covers it.
- The scanner's hold limit. The model issues a scan only when no entry of its way waits, so
  a scan issued past the limit, with an entry of its own set and way waiting, is left to
  the slice model and the slice bench.
- A relocated hit that removes a waiting entry of its old way. A search of the two-set
  size for such a state found none. The slice vectors reach it twice.
- Write latency and the oldest-first order of the buffer, which the slice model and the
  vectors cover.
- Partial tags of more than one bit and the order of more than two ways.
- First-seen aging, bytes, and counts above 2 packets.
- The read rule's condition of enough invalid ways. It protects a case that needs an
  overflowing miss while a third operation reads the victim's way, which two ways cannot
  reach, so removing the condition is not caught. The testbench's overflow run covers it.
- The design's 8 buffer entries and four ways. The rules do not depend on these sizes, but
  a fault that needs more entries or ways than the model has is not found.
