Interface of Cambrian-FC
========================

This note states what is seen at the ports and registers of ``flow_cache`` and of the
hardened slice ``flow_slice``. The testbench and the reference model are written from it.
Cycles are counted in ``clk`` unless a ring cycle is named. "Cycle c" is the clock period
that ends at rising edge c, so an input presented in cycle c is sampled at edge c.

Top-level ports
---------------

All ports are synchronous to ``clk`` except the ring group (``ring_clk``), the two reset
pins and the test pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 892.9 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low; also ARESETn of the AXI4 port
   * - ``desc0_valid`` .. ``desc3_valid``
     - in
     - 1
     - descriptor of port n in this cycle
   * - ``desc0_data`` .. ``desc3_data``
     - in
     - 96
     - descriptor of port n
   * - ``time_base``
     - in
     - 32
     - time stamp in ticks, sampled every cycle
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4 master, listed below
   * - ``export_valid``, ``export_ready``
     - out, in
     - 1
     - export stream handshake
   * - ``export_data``
     - out
     - 256
     - export record
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous assertion, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring words to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses both reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - scan chains: bits 4s+3 to 4s belong to slice s, bits 22 to 16 to the
       top's ``clk`` domain, bit 23 to the ``ring_clk`` domain

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - fingerprint. Bits 7:0 are the set index, bits 63:8 the tag.
   * - 79:64
     - length in bytes
   * - 87:80
     - TCP flags (bit 80 FIN, bit 82 RST)
   * - 95:88
     - reserved, never read

A descriptor is taken whenever ``descN_valid`` is high at a clock edge and the core is out
of reset. There is no ready signal. Descriptors may come in consecutive cycles, in any
pattern, and every descriptor taken is counted exactly once. The rates, latencies and
bursts given for the design assume at most two descriptors in any three consecutive cycles
of a port, which is the line rate.

On-chip record
--------------

A slice keeps one record per flow in a way word of 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55:0
     - tag (fingerprint 63:8)
   * - 71:56
     - last seen, time base 15:0
   * - 87:72
     - first seen, time base 15:0
   * - 99:88
     - packets, 12 bits
   * - 119:100
     - bytes, 20 bits
   * - 127:120
     - flag union

A new record has packets 1, bytes equal to the length, both stamps equal to the current
stamp and the descriptor's flags. A hit adds one packet and the length, sets last seen to
the current stamp and ORs in the flags. The current stamp is ``time_base[15:0]`` as seen by
the slice (see Time base). Stamp ages are taken modulo 2^16.

Rules of the slice
------------------

- The set is fingerprint 7:0. A descriptor hits when a valid way of its set holds its tag.
- A miss allocates in the first invalid way, searching from way fingerprint 1:0 upward
  modulo 4. If the set is full, the way updated longest ago by a hit or an allocation is
  evicted with cause capacity and the new record takes that way. A way is updated when a
  descriptor's record is kept in it, and a saturation, an overflow or an aging or flush
  eviction updates no way. The way evicted always has the largest last-seen age of the set,
  and among ways of equal age it is the one updated first.
- Relocation: a descriptor's result that must be written, but cannot be written into its
  own way (the way it hit, or the way a miss allocates) in the cycle in which it is decided,
  moves to another invalid way of its set. That
  happens to hits and misses alike, when the own way is read in that cycle or an older write
  of another set waits for it. The target way and every condition are given exactly by
  "Flow-cache slice", section "Way writes", steps 2 to 4, which a model of the slice must
  follow. No record moves while the slice's ``flush_busy`` is high, and a record that is
  evicted never moves. A moved record counts as updated, and on a hit the way it leaves
  becomes invalid.
- The way that holds a record is visible at the ports. It decides ``event_write`` and
  ``write_latency`` (so ``LATE_WRITES`` and ``MAX_WRITE_LATENCY``), buffer overflows
  (``event_overflow`` and ``BUFFER_OVERFLOWS``) and the order of aging and flush evictions
  on ``evict_data``, because the scanner visits index 4 x set + way. The aging scanner
  visits ways, so a record that moves during a sweep can be passed over by that sweep or
  visited twice.
- Saturation: after its update, a record whose packets equal 4095, or whose bytes exceed
  983,040 (so that one more packet of 65,535 bytes would not fit), is evicted with cause
  saturation and its way becomes invalid.
- Aging: a scanner visits every way of every set in turn. It evicts a record with cause aging
  when aging is enabled and its last-seen age exceeds ``AGING_TIMEOUT``, and, whether or not
  aging is enabled, when its first-seen age is 2^15 or more. The second rule lets the top
  widen both stamps without ambiguity.
- Flush evicts every valid record of every slice with cause flush. ``STATUS`` shows each
  slice busy until its last flush eviction has left the slice. A flush started while one
  is running restarts the sweep from the first set.
- Same-flow and same-set hazards: a descriptor always sees the result of every earlier
  descriptor of its slice, whatever the spacing. Two descriptors of one flow in consecutive
  cycles count as two packets in one record.
- A scanner or flush operation on a way never races a descriptor: it is ordered against
  descriptors of that set like a descriptor, so a record is either updated and then evicted,
  or evicted and then allocated afresh.
- Write buffer overflow: a result that finds the slice's write buffer full is evicted with
  cause saturation and counted in ``BUFFER_OVERFLOWS``. On a miss, only the new one-packet
  record is evicted and the set is left as it was, so one operation never makes two
  evictions.
- Drops: only evictions that a descriptor forces (capacity, saturation, buffer overflow)
  are dropped. Such a record is dropped when it finds the slice's eviction FIFO full, and
  under sustained overload also when it would take a FIFO place that the slice keeps for a
  scanner or flush operation. It is counted in ``DROPS``, and its packets and bytes in
  ``DROPPED_PACKETS`` and ``DROPPED_BYTES``. Aging and flush evictions are never dropped,
  so flush always closes the accounting. Overload slows the scanner and a flush. At line
  rate a sweep or a flush issues its 1,024 operations within 52,224 cycles while the top
  takes one of the slice's records at least every two cycles, and within 58,368 cycles while
  it takes one at least every eight cycles, as it does with all four slices overloaded.

Every packet taken is therefore in exactly one of: a valid on-chip record, a queue entry, an
off-chip line, an export record, ``DROPPED_PACKETS``, or a line whose write was answered with
an error. After a flush, with the queue and engine idle, the first two are empty and the
balance closes exactly, in packets and in bytes.

End of flow (revised revision)
------------------------------

The revised revision adds one rule to the slice, and the base revision goes without it. A
descriptor whose flags carry FIN (bit 80) or RST (bit 82) closes its record. The descriptor
is applied as any other, as a hit or as a new record, and its updated record then leaves the
slice in the same operation, instead of waiting for the scanner. No port or register is
added, and ``ID`` reads the same in both revisions.

What the ports and registers show for a closed record:

- The partial has cause 1 (aging), and its flag union holds the FIN or RST of the closing
  descriptor. ``event_aging`` pulses in the cycle of that descriptor's ``event_descriptor``
  and ``event_hit`` or ``event_miss``, so ``EVICT_AGING`` counts closed records together
  with the scanner's aging evictions. ``EVICT_SATURATION`` and ``EVICT_CAPACITY`` do not
  count them.
- The record is not written, and no ``event_write`` carries it. On a hit its way becomes
  invalid, as after a saturation, and a waiting write of that set and way is removed. The
  update order of the set is not changed.
- Closing takes precedence over saturation. A descriptor that both closes and saturates its
  record gives one eviction with cause aging, counted in ``EVICT_AGING`` only.
- A closed record is an eviction that a descriptor forces. Like a saturation it can find
  the slice's eviction FIFO full, and it is then dropped and counted in ``DROPS``,
  ``DROPPED_PACKETS`` and ``DROPPED_BYTES`` as well as in ``EVICT_AGING``. This holds
  during a flush too. Only the scanner's aging and flush evictions are never dropped.
- A later descriptor of the same flow misses and starts a new record, which is allocated
  by the usual rule (first invalid way from fingerprint 1:0 upward).

The outcome where a closing descriptor meets other requests is given below. "Closed" means
the record leaves as stated above. Spacings are counted in cycles between the two
descriptors, and every rule holds at spacings 1 to 4 as at any larger one, because a
descriptor always sees the result of every earlier descriptor of its slice.

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - FIN or RST on a new flow, set with an invalid way
     - miss; the one-packet record is closed; nothing is allocated and the set is
       unchanged
   * - FIN or RST on a new flow, full set
     - miss; the one-packet record is closed; no capacity eviction is made, and the set,
       its records and its update order are unchanged, as for an overflowing miss
   * - FIN or RST on a hit
     - hit; the record with every packet, this one included, is closed and its way becomes
       invalid
   * - FIN or RST on the descriptor that saturates the record
     - hit; the record is closed with cause aging; no ``event_saturation``
   * - A descriptor of the flow, then FIN or RST of it
     - both hit; the closed record holds both packets
   * - FIN or RST on a hit, then a descriptor of the same flow
     - the second misses and allocates a new one-packet record; in a full set it takes the
       freed way and no capacity eviction is made
   * - FIN or RST on a hit, then FIN or RST of the same flow
     - the second misses, and its one-packet record is closed
   * - FIN or RST on a new flow in a full set, then a descriptor of that flow or of another
       new flow of the set
     - the second misses and evicts the way updated longest ago with cause capacity, the
       same record that it would have evicted without the first
   * - FIN or RST on a new flow, then FIN or RST of that flow
     - both miss, and each one-packet record is closed
   * - FIN or RST on a hit, then a new flow of the set
     - the new flow allocates; in a full set it takes the freed way and no capacity
       eviction is made
   * - FIN or RST during a flush, on a record that the flush has not reached
     - the record is closed with cause aging, and the flush later finds its way invalid, so
       it leaves once
   * - FIN or RST during a flush, on a flow whose record the flush has evicted
     - miss; the one-packet record is closed, so that flow leaves twice, with cause flush
       and then with cause aging
   * - FIN or RST one ahead of the scanner's operation on the record
     - the descriptor closes the record, and the scanner finds the way invalid and evicts
       nothing
   * - FIN or RST behind the scanner's operation that evicts the record
     - the scanner evicts the record with cause aging; the descriptor misses and its
       one-packet record is closed
   * - FIN or RST with the write buffer full
     - the closed record needs no write, so it never overflows: no ``event_overflow`` and
       no count in ``BUFFER_OVERFLOWS``; a hit still frees its way, and a miss leaves the
       set unchanged
   * - FIN or RST with the eviction FIFO full
     - the closed record is dropped and counted as today: ``event_drop`` with
       ``drop_packets`` and ``drop_bytes``, ``DROPS``, ``DROPPED_PACKETS`` and
       ``DROPPED_BYTES``; ``event_aging`` still pulses, so ``EVICT_AGING`` counts the
       dropped record; a hit's way is freed all the same

Two rules of the slice read differently in the revised revision. A closed record is an
eviction that a descriptor forces, so it can meet a full FIFO and be dropped, and only the
scanner's aging and flush evictions are never dropped. A closing descriptor and a scanner
operation on the same record are ordered like two descriptors, so the record leaves exactly
once. At the slice's port the two aging evictions differ only in that a closed record's
``event_aging`` comes with ``event_descriptor``. The balance of packets and bytes holds as
in the base revision.

Partial record (slice to top)
-----------------------------

An eviction leaves the slice as a 138-bit partial on a valid/ready port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - fingerprint
   * - 75:64
     - packets
   * - 95:76
     - bytes
   * - 111:96
     - first seen, 16 bits
   * - 127:112
     - last seen, 16 bits
   * - 135:128
     - flag union
   * - 137:136
     - cause: 0 capacity, 1 aging, 2 saturation (buffer overflow included), 3 flush

Top level
---------

Arbiter and stamps
~~~~~~~~~~~~~~~~~~

The arbiter takes one partial per cycle from the four slices, round-robin: after slice s is
served, the search for the next grant starts at slice s+1. It holds every slice's ready low
while the queue cannot take a partial. Each 16-bit stamp is widened to 32 bits against the
32-bit time base of the same register stage:
``wide = now - ((now[15:0] - stamp) mod 2^16)``.

Write-combining queue
~~~~~~~~~~~~~~~~~~~~~

The queue holds ``QUEUE_DEPTH`` entries (16). A partial whose fingerprint equals that of an
entry still waiting is added to it; otherwise it takes a free entry. An entry takes at most
255 partials; the next partial of that flow opens a new entry. A partial that is compared in
the cycle in which its entry is read for draining opens a new entry. The queue never drops:
a full queue holds the slices' ready low, and the slices' own FIFOs absorb the burst.

Merged record (queue payload, 138 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - packets
   * - 47:20
     - bytes
   * - 79:48
     - first seen, 32 bits
   * - 111:80
     - last seen, 32 bits
   * - 119:112
     - flag union
   * - 137:120
     - zero

Merging adds packets and bytes, ORs the flags, keeps the earlier first seen and the later
last seen. Earlier and later are judged by the sign of the 32-bit difference.

Off-chip table and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is an array of 32-byte lines at ``TABLE_BASE``. A flow's line index is
fingerprint 31:8, masked to its low ``TABLE_INDEX_BITS`` bits (0 to 24), and its address is
``TABLE_BASE + 32 * index``. Every transfer is one beat of 32 bytes with ID width 6. Burst
length, size, burst type, strobes and WLAST are tied at the interconnect and are not ports.

Off-chip line (256 bits, also the export record)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - fingerprint
   * - 103:64
     - packets, 40 bits, wrapping
   * - 159:104
     - bytes, 56 bits, wrapping
   * - 191:160
     - first seen, 32 bits
   * - 223:192
     - last seen, 32 bits
   * - 231:224
     - flag union
   * - 232
     - owned: 1 in every line written and every export record
   * - 234:233
     - export cause: 0 line owned by another flow, 1 AXI read error; 0 in lines
   * - 255:235
     - zero

A partial that matches a waiting entry merges even while the queue is full. One that needs
a new entry waits at the queue's input, and the slices' ready falls once the buffers in
front of it are full.

The engine drains at most one entry every two cycles, the oldest one whose line is not in
flight (below). For each drain it reads the flow's line (AR), then:

- if the line is not owned (bit 232 clear), it writes a new line holding the record;
- if the line is owned by the same fingerprint, it writes the sum (packets and bytes added,
  earlier first seen, later last seen, flags ORed), where earlier and later are judged, as
  in the queue, by the sign of the 32-bit difference;
- if another flow owns it, it sends the record out the export stream with cause 0 and
  writes nothing;
- if RRESP is SLVERR or DECERR, it sends the record out with cause 1 and writes nothing.

The write is one AW and one W beat carrying the whole line. ``axi_awaddr`` equals the
``axi_araddr`` of that drain.

Drain order: an entry whose line index equals that of a drain still in flight waits in the
queue, where it still takes merges, while younger entries on other lines are drained. A line
is in flight from its AR until its B, or until its R when no write follows. Drains of one
line, and so of one flow, keep the order in which their entries were allocated, the read of
a line always returns the previous drain's write, and a second drain of one flow adds to
the first. Across lines the order of drains, and so of AXI transactions and exports,
follows "Top level of Cambrian-FC" (the oldest entry whose line is not in flight). The far
controller and the collector must not rely on it.

AXI IDs: read IDs (``axi_arid``) and write IDs (``axi_awid``) are separate spaces of 64
each. Which free ID a transaction takes follows "Top level of Cambrian-FC" (the lowest free
one), and the far controller must not rely on it. A read ID is not reused until its R has
arrived, and a write ID not until its B. Responses may return in any order, matched by ID.
``axi_rlast`` is not read. A response with an ID that has no transaction outstanding is an
error of the far controller, and its outcome is undefined.

A write error (BRESP SLVERR or DECERR) is counted in ``AXI_WRITE_ERRORS``; the line's record
is lost with it and the testbench accounts for it by that count. The engine holds
``axi_rready`` and ``axi_bready`` high except while it cannot take the response.

Export stream
~~~~~~~~~~~~~

``export_data`` is a line-format record with bit 232 set and the cause in bits 234:233. It is
held, with ``export_valid`` high, until ``export_ready`` is seen high at a clock edge.
``export_data``, ``axi_wdata`` and ``evict_data`` carry no meaning while their valid is low.
The first two hold their last value and are unknown before the first transfer. There
is no other ordering between exports and AXI writes.

Register ring
-------------

The ring carries 32-bit words on ``ring_clk``. A transfer is a pair of words in consecutive
cycles: a header, then a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:28
     - node number (this node: parameter ``RING_NODE``, 1)
   * - 27
     - write (1) or read (0)
   * - 26
     - response (1) or request (0)
   * - 25:24
     - status of a response: 0 done, 1 core in reset, 3 no such register or read-only
       (a request that meets a core reset is answered as Resets says)
   * - 23:12
     - zero
   * - 11:0
     - register byte address (bits 1:0 ignored)

A request addressed to this node is taken off the ring. The node performs the access in the
core domain and then sends a response pair: the same header with bit 26 set and the status,
then the read data for a read or zero for a write. A response with status 1 or 3 carries
data 0, and the data word of a read request is ignored. Every other pair passes from
``ring_in`` to ``ring_out`` one ring cycle later, unchanged. ``ring_out_data`` is zero while
``ring_out_valid`` is low. The ring master keeps one request
outstanding at a time, and the response leaves within 16 ring cycles of the request's data
word. If a word arrives on ``ring_in`` while the node is sending its response, the response
goes first and the passing word is lost; the master's rule never lets this happen.

Registers
~~~~~~~~~

All registers are 32 bits and sit in the core domain. Counters wrap and are read-only; a core
reset clears them and puts every control register back to its reset value. A ring reset
changes none of them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0xCAFC0001
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0: aging enable. bit 1: flush, reads 0; writing 1 starts a flush of every slice
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bits 3:0: slice s flushing. bit 4: queue empty. bit 5: no AXI transaction and no
       export outstanding
   * - 0x00C
     - ``AGING_TIMEOUT``
     - RW
     - 0xFFFF
     - bits 15:0, in ticks
   * - 0x010
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - bits 31:5 of the table address; bits 4:0 read 0
   * - 0x014
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - bits 7:0: address bits 39:32
   * - 0x018
     - ``TABLE_INDEX_BITS``
     - RW
     - 20
     - bits 4:0, at most 24 (larger values act as 24 and read back as written)
   * - 0x100 + 0x40 s + 0x00
     - ``DESCRIPTORS``
     - RO
     - 0
     - descriptors taken by slice s
   * - + 0x04
     - ``HITS``
     - RO
     - 0
     - descriptors that found their record
   * - + 0x08
     - ``MISSES``
     - RO
     - 0
     - descriptors that did not find their record, including misses that overflowed the
       write buffer and allocated nothing, so ``HITS`` plus ``MISSES`` equals
       ``DESCRIPTORS``
   * - + 0x0C
     - ``EVICT_CAPACITY``
     - RO
     - 0
     - evictions with cause capacity, dropped ones included
   * - + 0x10
     - ``EVICT_AGING``
     - RO
     - 0
     - evictions with cause aging
   * - + 0x14
     - ``EVICT_SATURATION``
     - RO
     - 0
     - evictions with cause saturation, buffer overflows and dropped ones included
   * - + 0x18
     - ``EVICT_FLUSH``
     - RO
     - 0
     - evictions with cause flush
   * - + 0x1C
     - ``BUFFER_OVERFLOWS``
     - RO
     - 0
     - results evicted because the write buffer was full
   * - + 0x20
     - ``DROPS``
     - RO
     - 0
     - evicted records dropped at the eviction FIFO (see Drops)
   * - + 0x24
     - ``LATE_WRITES``
     - RO
     - 0
     - cycles in which a way write was made more than 6 cycles after its descriptor
   * - + 0x28
     - ``MAX_WRITE_LATENCY``
     - RO
     - 0
     - largest descriptor-to-write latency seen, in cycles
   * - + 0x2C
     - ``DROPPED_PACKETS``
     - RO
     - 0
     - packets carried by dropped records
   * - + 0x30
     - ``DROPPED_BYTES``
     - RO
     - 0
     - bytes carried by dropped records
   * - 0x200
     - ``QUEUE_ALLOCATIONS``
     - RO
     - 0
     - partials that opened a queue entry
   * - 0x204
     - ``QUEUE_MERGES``
     - RO
     - 0
     - partials added to a waiting entry
   * - 0x208
     - ``DRAINS``
     - RO
     - 0
     - merged records drained
   * - 0x20C
     - ``LINES_WRITTEN``
     - RO
     - 0
     - AXI writes issued
   * - 0x210
     - ``EXPORTS``
     - RO
     - 0
     - export records sent
   * - 0x214
     - ``AXI_READ_ERRORS``
     - RO
     - 0
     - reads answered with an error
   * - 0x218
     - ``AXI_WRITE_ERRORS``
     - RO
     - 0
     - writes answered with an error

Any other address answers status 3, as does a write to a read-only register. Bits outside
a register's fields read 0 and ignore writes (``CONTROL`` 31:2, ``AGING_TIMEOUT`` 31:16,
``TABLE_BASE_HI`` 31:8, ``TABLE_INDEX_BITS`` 31:5).
``TABLE_BASE_LO``, ``TABLE_BASE_HI`` and ``TABLE_INDEX_BITS`` may be changed only while
``STATUS`` shows the queue empty and the engine idle; a change at another time may send a
drain to either address.

The descriptor-to-write latency of a record is the number of cycles from the cycle in which
its descriptor was presented at the port to the cycle in which its way macro is written.

Time base
---------

``time_base`` is registered twice in the core domain before it reaches the slices and the
top's stamp widening, so a stamp taken for a descriptor presented in cycle c is the
``time_base`` presented in cycle c-2. The time base advances far slower than the clock;
one tick is at least 4,096 cycles.

Resets
------

Both reset pins assert asynchronously and release through two-flop synchronizers in their own
domain. ``test_mode`` high bypasses the synchronizers, so the pins drive the logic directly in
scan.

Core reset (``rst_n``). ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and
``export_valid`` fall with ``rst_n`` itself, whatever the length of the pulse. Let edge A be
the first rising edge of ``clk`` after ``rst_n`` falls. From edge A+1 ``axi_rready`` and
``axi_bready`` are low as well, and from edge A+2 no descriptor is taken and every core
register and counter, the valid bits of every slice, the queue and the engine are cleared.
All of this holds until the logic leaves reset.
Let edge E be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The logic
leaves reset at edge E+3, so the first descriptor taken is one presented in the cycle that
ends at edge E+4. Because ``rst_n`` is also the AXI4 port's ARESETn, the far controller's port
is reset with it and no response arrives for a transaction issued before the reset.
``ring_clk`` and the ring node carry on.

A ring request reaches the core through a two-flop synchronizer, and the node sees the core's
reset state and its acknowledge through two more, so the answer to a request depends on where
its data word falls against the core reset. Let w be the edge of ``ring_clk`` at which the
data word is sampled, G the first rising edge of ``ring_clk`` after ``clk`` edge A+2 (at which
the reset clears the acknowledge), and F the first after ``clk`` edge E+4.

.. list-table:: Ring requests across a core reset
   :header-rows: 1

   * - Data word at
     - Status
     - Data
     - Access in the core
   * - G-3 or earlier
     - as without the reset
     - as without the reset
     - performed, then cleared by the reset
   * - G-2 to F
     - 1
     - 0
     - none that outlasts the reset
   * - F+1 or later
     - as without the reset
     - as without the reset
     - performed after the reset

Up to G-3 the node's synchronizer takes the acknowledge at edge w+2, before the reset
clears it, and the node stores the answer at edge w+4, which can be after edge G. The core's
answer registers have no reset and change only when the next access loads them, so the
response is the one the access gave. From G-2 to G the node never sees the acknowledge. It
has passed the request to the core, and it answers status 1 at edge G+2, once it sees the
core in reset. Later requests answer status 1 at once, up to F. The node stores status and
data together, so a response is either the access's own answer or status 1 with data 0,
never a mix of the two. The first request performed after the reset is one whose data word
is sampled at edge F+1, one to two ring cycles after ``clk`` edge E+4. Only a write in the
last row outlasts the reset, so a write in flight when the reset comes leaves every register
at its reset value.

These rules hold when ``rst_n`` stays low for at least three ``ring_clk`` cycles (30 ns). A
shorter pulse may pass unseen by the node, and a request in flight can then be performed
after the reset and answered with status 0. Where a ``clk`` edge and a ``ring_clk`` edge
nearly coincide, a synchronizer can take the change at either of them, so in silicon G or F
can lie one ring edge away from the edge given here.

Ring reset (``ring_rst_n``). Only the ring node is cleared. Let edge A be the first rising
edge of ``ring_clk`` after ``ring_rst_n`` falls; the node works on until it is cleared at
edge A+2. A pulse of any length clears the node. While it is in reset ``ring_out_valid`` is
low and words on ``ring_in`` are ignored. Let edge R be the first rising edge of
``ring_clk`` at which ``ring_rst_n`` is sampled high; the first word taken is one presented
in the cycle that ends at edge R+4. The core keeps its configuration, counts and records,
and goes on counting. A request whose data word is sampled at edge A or earlier is
performed in the core, so a write takes effect, and whatever part of its response the node
has not sent by edge A+1 is lost. A request whose data word comes later is ignored.

The core takes ring requests only once the node has been reset. A ready signal from the
node falls with ``ring_rst_n``, also while ``ring_clk`` is stopped, and rises at edge R+3,
the node's last edge in reset. It crosses to the core through a two-flop synchronizer and
sets a flag there, and the core takes a request only while that flag is set. A core reset
alone or a ring reset alone leaves the flag set. Only a core reset while the ready signal is
low clears it, and the signal sets it again when it rises. Both pins can therefore be low at
power-up with ``ring_clk`` stopped. The core leaves reset on ``clk`` alone and works from its
reset values, and it takes no ring request until ``ring_clk`` has run the node through edge
R+3.

Test mode. With ``test_mode`` high and ``scan_en`` low the pins reach the logic directly,
past the synchronizers and the distribution registers. The AXI valids and
``export_valid`` are low while ``rst_n`` is low, as in function mode. With A the first rising
edge of ``clk`` at which ``rst_n`` is sampled low, ``axi_rready`` and ``axi_bready`` are low
from edge A, and the core stays cleared while ``rst_n`` is low. With E the first edge at
which ``rst_n`` is sampled high, the core's logic makes its first normal update at edge E,
and the first descriptor taken is one presented in the cycle that ends at edge E+1, because
the slices register their reset once more. The slot phase is 0 in cycle E. ``axi_rready``
and ``axi_bready`` rise in cycle E+2, one cycle after the rest of the logic, because the
engine's port registers also take the registered copy of ``rst_n``. The ring
node is cleared at every edge at which ``ring_rst_n`` is sampled low, and the first word
taken is one presented in the cycle that ends at edge R. ``test_mode`` may change
only while both reset pins have been high for at least four cycles of their clock.

Slice ports
-----------

``flow_slice`` is placed four times with no parameter override. Its ports are all synchronous
to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low; the slice registers it once more and
       leaves reset one edge after it is sampled high
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 96
     - the port's descriptors, straight from the top's pins
   * - ``now``
     - in
     - 16
     - current stamp, sampled with each descriptor
   * - ``aging_enable``, ``aging_timeout``
     - in
     - 1, 16
     - from ``CONTROL`` and ``AGING_TIMEOUT``
   * - ``flush_start``
     - in
     - 1
     - one-cycle pulse that starts a flush
   * - ``flush_busy``
     - out
     - 1
     - high from the cycle after ``flush_start`` until the last flush eviction has left
   * - ``evict_valid``, ``evict_ready``, ``evict_data``
     - out, in, out
     - 1, 1, 138
     - partial records; ``evict_data`` holds while ``evict_valid`` is high and
       ``evict_ready`` low
   * - ``event_descriptor``, ``event_hit``, ``event_miss``
     - out
     - 1 each
     - one-cycle pulses, one per descriptor
   * - ``event_capacity``, ``event_aging``, ``event_saturation``, ``event_flush``
     - out
     - 1 each
     - one-cycle pulse per eviction of that cause
   * - ``event_overflow``, ``event_drop``
     - out
     - 1 each
     - one-cycle pulse per buffer overflow and per dropped record
   * - ``drop_packets``, ``drop_bytes``
     - out
     - 12, 20
     - counts of the dropped record, valid with ``event_drop``
   * - ``event_write``, ``write_latency``
     - out
     - 1, 4
     - one pulse in each cycle in which a way is written with a descriptor's update for the
       first time, with the largest latency of that cycle's writes (the latency of a write
       is that of the oldest descriptor it carries), saturating at 15
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains of the slice

Scan
----

``scan_en`` high shifts every chain by one bit per clock; each chain belongs to one clock
domain. The slices' chains are stitched inside each slice. The reset synchronizers' own flops
and the synchronizers' first stages are in no chain.
