Top level of Cambrian-FC
========================

The top level ``flow_cache`` holds the four slices, the registers that carry their
evictions to the middle of the strip, a round-robin arbiter, the write-combining queue,
the write-back engine with its AXI4 and export ports, the register file with the counters,
and the ring node. This note gives the cycle schedule of every unit, so that a
cycle-accurate model of the ports can be written from it. Formats, the register map and
the ring frame are those of the interface specification and are not repeated here.

We count cycles of ``clk`` as the interface specification does: cycle c ends at rising
edge c. A register "loaded at edge c" shows its new value during cycle c+1. An input
"seen in cycle c" is sampled at edge c.

.. list-table:: RTL files of the top
   :header-rows: 1

   * - File
     - Content
   * - ``rtl/flow_cache.sv``
     - reset distribution, time base, slices, eviction registers, slot phase, assembly
   * - ``rtl/top_skid_buffer.sv``
     - two-entry register slice with a registered ready (eviction buffers)
   * - ``rtl/top_arbiter.sv``
     - round-robin grant
   * - ``rtl/top_queue.sv``
     - partial FIFO, write-combining queue (fingerprint flops, payload macros), age order,
       line-in-flight bits, drain choice, stamp widening
   * - ``rtl/top_engine.sv``
     - write-back engine, in-flight tables and their compare, line buffer, AXI4 and export
       registers
   * - ``rtl/top_registers.sv``
     - configuration, counters, core side of the ring handshake
   * - ``rtl/top_counter.sv``
     - one 32-bit counter on a gated clock
   * - ``rtl/top_ring_node.sv``
     - ring node in the ``ring_clk`` domain

Parameters are ``QUEUE_DEPTH`` (16, any value from 16 to 32 works) and ``RING_NODE`` (1).


Resets and the slot phase
-------------------------

``rst_n`` passes through ``reset_sync`` (two flops) and then two distribution registers.
With E the first edge at which ``rst_n`` is sampled high, the synchronizer output rises
at edge E+1, the first distribution register at E+2 (this is the ``rst_n`` of the
slices, which register it once more) and the second at E+3 (the reset of the top's own
logic). Every top register holds its reset value during cycle E+4, and the first normal
update is at edge E+4. ``test_mode`` high hands ``rst_n`` straight to the slices and to
the top's logic. The engine's port registers still take the first distribution register
as well, so in test mode they leave reset one cycle after the rest.

On assertion, the synchronizer output falls with ``rst_n``, and the first distribution
register takes it at the first ``clk`` edge after ``rst_n`` falls (edge A). ``axi_arvalid``,
``axi_awvalid``, ``axi_wvalid`` and ``export_valid`` are their registers ANDed with the
synchronizer output, so they fall with ``rst_n`` itself, in test mode too. At edge A+1 the
first distribution register clears those valid registers, ``axi_rready``, ``axi_bready``
and the AR and AW IDs and addresses, which stay so until the first normal update. From edge
A+1 on, the engine also starts no drain, response, write or export, so ``axi_wdata`` and
``export_data`` keep their values. The rest of the top and the slices are cleared from edge
A+2. Every port register takes the registered copy rather than the synchronizer output,
because the synchronizer's asynchronous assertion must reach no register but the next one
of its chain. The engine's own logic reads the valid registers, and elsewhere in this note
a valid output stands for its register.

The queue's read port and the line buffer alternate between two slots. The slot phase is
0 in cycle E+4 and changes every cycle, so phase 0 falls in cycles E+4+2n.

.. list-table:: Slot use
   :header-rows: 1

   * - Phase
     - Queue read port
     - Line buffer
   * - 0
     - drain read
     - read for a returning line
   * - 1
     - merge read
     - write of a drained record

After reset every counter and control register has its reset value, the queue and both
ID tables are empty, the arbiter starts its search at slice 0, and ``axi_rready``,
``axi_bready`` and the slices' ``evict_ready`` rise in cycle E+5.


Time base
---------

``time_base`` is loaded into a first register at every edge and into a second one at the
next, with no reset. During cycle c the second register holds the ``time_base`` presented
in cycle c-2. Its low 16 bits are the slices' ``now``, and all 32 bits are the reference
of the stamp widening in the queue.


Eviction registers and arbiter
------------------------------

Each slice's eviction port ends in an identical two-entry buffer at the top, so every
slice has the same latency. The buffer behaves as a FIFO of two partials: ``evict_ready``
of slice s is high in cycle c+1 exactly when the buffer holds fewer than two partials
after edge c. The buffer's output is its oldest partial, so a partial handed over at edge
h to an empty buffer is at the output from cycle h+1.

The arbiter looks at the four buffer outputs in every cycle. If the partial FIFO (below)
is ready, it grants the first buffer holding a partial in the order p, p+1, p+2, p+3
(modulo 4), where p is its pointer, and sets p to the granted slice plus one. The pointer
is 0 after reset. The granted partial leaves its buffer and enters the partial FIFO at
the same edge.

The partial FIFO at the queue's input is a second two-entry FIFO with the same ready
rule. Its oldest partial is compared in the queue from the next cycle on, so the shortest
path from a slice handshake at edge h to the queue compare is cycle h+2. Each waiting
partial carries the set of queue entries that hold its fingerprint, taken on arrival and
updated at every allocation, so the compare cycle itself only combines flops.


Write-combining queue
---------------------

The queue holds ``QUEUE_DEPTH`` entries. Each entry has its fingerprint, its line index, a
live bit, a count of partials, and a line-in-flight bit with its holder in flops. Its
merged record (138 bits) sits at the same address in the payload macros. The occupancy is
the number of live entries. A new flow takes the lowest-numbered entry that is not live,
so the entry number says nothing about age. Age is kept in a matrix with one flop for each
pair of entries, which is written when either entry of the pair is allocated and read only
while both are live.

The line index of an entry is fingerprint bits 31:8 masked to ``TABLE_INDEX_BITS``, taken
with the mask of the allocation cycle and kept with the entry.

In every cycle k in which the partial FIFO holds a partial P (its oldest), the queue
compares P's fingerprint with every entry. An entry matches when it is live, has taken
fewer than 255 partials, holds P's fingerprint, and is not the entry being drained in
cycle k. At most one entry matches. Then:

.. list-table:: Outcome of the compare in cycle k
   :header-rows: 1

   * - Case
     - Phase of k
     - Action
   * - match in entry m
     - 1
     - merge: read m, count of m plus one at edge k
   * - match in entry m
     - 0
     - wait, and P is compared again in cycle k+1
   * - no match, occupancy below ``QUEUE_DEPTH``
     - any
     - allocate the lowest entry that is not live: fingerprint, line index, live, count 1,
       line-in-flight bit and holder (below) at edge k
   * - no match, occupancy equal to ``QUEUE_DEPTH``
     - any
     - wait, and P is compared again in cycle k+1

Occupancy is the value during cycle k, so a drain in cycle k does not make room for an
allocation in the same cycle. A partial that merges or allocates leaves the partial FIFO
at edge k. New flows are therefore taken one per cycle and merges one per two cycles.

Both 16-bit stamps S of P are widened in the cycle k in which P merges or allocates,
against the second time base register T of that cycle:

``wide = T - ((T[15:0] - S) mod 2^16)``

The payload is written in cycle k+1. An allocation writes the partial in the merged
format (packets and bytes widened with zeros, both wide stamps, flags). A merge writes the
sum of the entry's record and P: packets and bytes added, first seen replaced by P's when
``P.first - first`` is negative as a 32-bit number, last seen replaced by P's unless
``P.last - last`` is negative, flags ORed.

A read of an entry in the cycle in which that entry is written returns the old word from
the macros. The queue keeps the word written in every cycle and uses it in place of the
macro data when the read address equals the address written in the read cycle. The record
delivered by a read in cycle r therefore includes every partial compared up to cycle r-1.

A drain in cycle d (phase 0, decided by the engine) reads the chosen entry (below) and
clears its live bit at edge d. The record reaches the engine in cycle d+1. The entry can be
allocated again from cycle d+1.

Lines in flight
~~~~~~~~~~~~~~~

The in-flight set in a cycle is the set of busy read IDs and busy write IDs with their line
indices. A read ID is busy from the edge of its drain to the edge at which its line leaves
the merged stage (below). A write ID is busy from that edge to the edge after its B is
sampled. A line thus stays in flight without a gap from the drain to its release.

The line-in-flight bit of a live entry is high in cycle c exactly when its line index is
that of a busy ID in cycle c. Comparing every entry with all 128 IDs in every cycle would be
too large, so each entry keeps the bit together with its holder, the read or write ID that
holds its line, and both follow the events that change the set. At edge e:

- an entry allocated at e compares its line with every ID busy in cycle e, leaving out the
  IDs freed at e. Its holder is the ID found, or the write ID taken at e when the line moves
  from that read ID to a write at e, or the drain's read ID when the line is drained at e;
- every other entry on the line drained at e sets its bit, with the drain's read ID as
  holder;
- when the merged stage leaves to AW and W at e, every entry held by its read ID takes the
  new write ID as holder;
- when the merged stage leaves to the export stream at e, every entry held by its read ID
  clears its bit, and so does every entry held by the write ID freed by a B at e.

A line is held by at most one ID, because a drain of a line in flight is held, so the
release of that ID takes the line out of the set. No other event meets a drain on its own
line, because the drain at e needs its line out of the set in cycle e-1.

The allocation compare (128 IDs of 24 bits) runs from the partial FIFO's flops to the new
entry's bit and holder, and no decision of that cycle waits for it. The drain compares one
registered line index with the 16 entries, and the releases compare 7-bit holders with the
registered merged and B IDs, so none of them is a long path.


Write-back engine
-----------------

Drain decision
~~~~~~~~~~~~~~

In every phase-1 cycle the queue chooses the oldest live entry whose line-in-flight bit is
low, by the age matrix, and loads into registers whether there is one, its entry number, its
line index and its address (``TABLE_BASE + 32 * index``). A drain happens in cycle d when
all of the following hold:

- the phase of d is 0;
- the registers loaded at edge d-1 show an entry chosen;
- ``axi_arvalid`` is low in cycle d;
- a read ID was free in cycle d-1.

The choice is therefore made in cycle d-1, from the entries live in that cycle and the
in-flight set of that cycle. No drain ends a phase-1 cycle, so the chosen entry is still
live in cycle d and its line is still out of the set. An entry allocated in cycle k counts
from cycle k+1, and its earliest drain is the first phase-0 cycle at or after k+2. The
choice is one register stage: the live and line-in-flight flops, the age matrix and a
16-way select of the line index feed the address adder. The registers hold until the next
phase-1 edge, so the line buffer write in cycle d+1 takes the line index, the address and
the entry's fingerprint from them.

Entries whose line is in flight stay in the queue, where they still take merges, and
younger entries on other lines drain past them. Two entries on one line are both held while
the line is in flight and are chosen oldest first once it is released, so drains of one
line, and so of one flow, keep their allocation order.

The read ID of a drain is the lowest ID that was free in cycle d-1. At edge d the AR register is
loaded (``axi_arvalid`` high from cycle d+1, ``axi_araddr`` from the registered address
and ``axi_arid`` the chosen ID) and the read ID becomes busy with its index.
``axi_arvalid`` drops at the edge at which ``axi_arready`` is seen high, so with the port
always ready, drains happen in every phase-0 cycle while an entry is chosen.

Line buffer
~~~~~~~~~~~

In cycle d+1 (phase 1) the drained record is written into the line buffer entry of its read
ID, together with its fingerprint, index and address. In phase-0 cycles the line buffer is
read for a returning line. The two never meet, because drains are only in phase 0.

Read responses
~~~~~~~~~~~~~~

R is taken into a single register. ``axi_rready`` in cycle c+1 is high when that register
is empty after edge c, or when the response it holds starts processing in cycle c (and so
leaves at edge c+1). A response is processed from cycle x, the first phase-0 cycle after
it is taken in which the merged stage is empty or leaves at edge x:

.. list-table:: Response pipeline
   :header-rows: 1

   * - Cycle
     - Step
   * - r
     - R handshake (``axi_rvalid`` and ``axi_rready`` high)
   * - x (first phase 0 at or after r+1)
     - line buffer read at the response's ID
   * - x+1
     - line and record combined, merged stage loaded and R register freed at edge x+1
   * - m (x+2 or later)
     - merged stage leaves when its output register is free
   * - m+1
     - ``axi_awvalid`` and ``axi_wvalid``, or ``export_valid``, high

The combination follows the interface specification: a read error exports with cause 1,
a line owned by another fingerprint exports with cause 0, otherwise the line is written
with the record added (an unowned line counts as empty). The merged stage leaves in cycle
m to the AW and W registers when both ``axi_awvalid`` and ``axi_wvalid`` are low and a
write ID is free (the lowest free ID is used), or to the export register when
``export_valid`` is low. At edge m the read ID is freed and, for a write, the write ID
becomes busy with the line's index. ``axi_awaddr`` equals the drain's ``axi_araddr``.

AW and W rise together. Each drops at the edge of its own handshake, and the next write
waits until both are low. ``export_valid`` drops at the edge at which ``export_ready`` is
seen high. Every data output (IDs, addresses, ``axi_wdata``, ``export_data``) changes only
when its valid rises and holds afterwards, except that IDs and addresses are cleared at
edge A+1 of a core reset and are 0 after it. ``axi_wdata`` and ``export_data`` carry no
reset and are undefined until their first transfer.

Write responses
~~~~~~~~~~~~~~~

``axi_bready`` is high in every cycle out of reset. A B seen at edge b is registered, and
at edge b+1 its write ID is freed and the line leaves the in-flight set. The first drain
that can see the release is in cycle b+3 (b+4 when that cycle has phase 1). A B with
SLVERR or DECERR counts in ``AXI_WRITE_ERRORS``.

Rates and outstanding transactions
----------------------------------

The queue takes one new flow per cycle and one merge per two cycles, and the engine drains
at most one record per two cycles. Take a memory that presents R and B L cycles after the
AR and AW handshakes and is always ready. A drain in cycle d (phase 0) has its AR accepted
at edge d+1 and its R at edge d+1+L. For an even L that edge is followed by a phase-0
cycle, so the response starts at once and leaves the merged stage at edge d+L+4. The AW
is accepted one edge later and its B L cycles after that, and the write ID is freed at
the next edge.

.. list-table:: Lifetime of one drain, always-ready memory
   :header-rows: 1

   * - Resource
     - Held from
     - Held for
     - With L = 100
   * - read ID and line buffer entry
     - drain edge
     - L + 4 cycles
     - 104 cycles, 52 IDs busy
   * - write ID
     - merged stage leaving
     - L + 2 cycles
     - 102 cycles, 51 IDs busy

At one drain every two cycles a resource held for H cycles needs H/2 entries. A drain
needs a read ID that was free in cycle d-1, and an ID freed at edge m is free from cycle
m+1, so each read ID serves one drain every L + 6 cycles (L + 7 for an odd L, whose
response waits a cycle for phase 0). The 64 read IDs, and with them the 64 line-buffer
entries, therefore sustain full rate up to L = 2 x 64 - 6 = 122 cycles, which leaves 22
cycles of spread over the 100-cycle memory. Beyond it the read IDs set the rate at 64
drains in that time, so a backlogged queue drains about 985 records in 2,000 cycles at
L = 124. The write IDs, busy for L + 2 cycles, do not limit the rate first. The in-flight
set holds about 103 lines at L = 100.

While the queue is backlogged and no line repeats within the in-flight window, this gives
500 drains per 1,000 cycles. A stall of ``axi_arready`` costs a whole drain slot. An entry
whose line is in flight holds no other drain, and the drain rate falls only when every live
entry waits for its line.


Registers and counters
----------------------

The slices' event pulses, ``write_latency``, ``drop_packets`` and ``drop_bytes`` pass one
register in the top, so a pulse in cycle c changes its counter at edge c+1. The queue and
engine events (allocation and merge in the compare cycle, drain in the drain cycle,
``LINES_WRITTEN`` and ``EXPORTS`` in the cycle the merged stage leaves, ``AXI_READ_ERRORS``
with the export of a read error, ``AXI_WRITE_ERRORS`` in the cycle after the B) are
registered in the same way. ``MAX_WRITE_LATENCY`` takes the larger of its value and
``write_latency`` with ``event_write``, and ``LATE_WRITES`` counts ``event_write`` with
``write_latency`` above 6.

``STATUS`` bits 3:0 are one register in the top loaded from the slices' ``flush_busy``, so
they follow ``flush_busy`` one cycle late. Bit 4 (queue empty) is high when the queue holds
no entry and no partial waits in any eviction buffer or the partial FIFO. Bit 5 is high
when no read or write ID is busy and ``export_valid`` is low. Bits 4 and 5 are registered
in the same way, one cycle behind these conditions.

The core takes a ring request only while its flag ``ring_ready`` is set. ``node_ready``
from the ring domain (see Ring node) reaches the flag through a ``sync_bit`` without reset.
The flag is set at every edge at which the synchronized copy is high and cleared at an edge
of the core reset at which it is low, so a core reset alone or a ring reset alone leaves it
set. With the flag set, a ring access in the core takes these ``clk`` edges, with q0 the
first edge at which the request's synchronizer samples it high:

.. list-table:: Core side of a ring access
   :header-rows: 1

   * - Edge
     - Step
   * - q0+1
     - synchronized request high
   * - q0+2
     - address, write flag and data captured
   * - q0+3
     - writes take effect, counters and status sampled for a read
   * - q0+4
     - response data and status loaded, acknowledge high (the response registers have no
       reset and hold until the next access loads them)
   * - after the request falls
     - acknowledge low, two edges after the request is sampled low

A write of ``CONTROL`` with bit 1 set makes ``flush_start`` high for the one cycle after
edge q0+3, for all four slices at once. ``aging_enable`` and ``aging_timeout`` reach the
slices from edge q0+3. The choice registers loaded from edge q0+4 on use the new
``TABLE_BASE``, and entries allocated at edge q0+5 or later take their line index with the
new ``TABLE_INDEX_BITS``. Entries in the queue and lines in flight keep the index they
were given, so ``TABLE_BASE`` and ``TABLE_INDEX_BITS`` must only be changed while
``STATUS`` bit 5 is set and the queue is empty. Otherwise the ordering on one line is not
guaranteed.


Ring node
---------

The ring node runs on ``ring_clk``. Its reset passes through its own ``reset_sync`` and two
distribution registers, as the core reset does, so that the asynchronous assertion of
``ring_rst_n`` reaches no register of the node. With R the first ring edge at which
``ring_rst_n`` is sampled high, the synchronizer output rises at edge R+1, and the first word
taken is the one presented in the ring cycle that ends at edge R+4. With A the first ring
edge after ``ring_rst_n`` falls, the node is cleared from edge A+2 and works on until then.
While it is in reset ``ring_out_valid`` is low. ``test_mode`` high hands
``ring_rst_n`` straight to the node.

A third ``reset_sync`` on ``ring_clk``, cleared by the node's synchronizer output, gives
``node_ready`` for the core. It falls with ``ring_rst_n``, also while ``ring_clk`` is
stopped, and rises at edge R+3, the node's last edge in reset. Its test-mode bypass is tied
off, so that the core always synchronizes a register, and in test mode it rises at edge R+1.

The node tracks word pairs: a valid word is a header unless the previous ring cycle held
a header, in which case it is the data word. A header with node number ``RING_NODE`` and
bit 26 clear is a request to this node, and it and its data word are taken off the ring.
Every other valid word (responses addressed to node 1 included) is copied to ``ring_out``
in the next ring cycle. ``ring_out_data`` is zero whenever ``ring_out_valid`` is low.

A request whose data word is seen at ring edge w is handled as follows.

.. list-table:: Ring side of a request
   :header-rows: 1

   * - Ring edge
     - Step
   * - w
     - data word stored, request pending
   * - w+1
     - request to the core raised if the synchronized acknowledge is low (the core
       access above then completes well within one ring cycle)
   * - w+3
     - acknowledge synchronized (two flops)
   * - w+4
     - response data and status stored, request dropped
   * - w+5
     - response header driven, seen in ring cycle w+6
   * - w+6
     - response data word driven, seen in ring cycle w+7

The response header is the request header with bit 26 set and the status in bits 25:24.
The data word is the register value for a read and zero for a write. The status is 3 for an
address outside the register map or a write to a read-only register, and 0 otherwise.
A metastable synchronizer can add one ring cycle, so a model must accept the header in
ring cycle w+6 or w+7.

If the core is in reset, the node does not raise the request. Its view of the core comes
from a core register that is low in reset and high from the first normal edge,
synchronized by two ring flops. When that view is low at edge w+1, the response carries
status 1 and leaves at once (header seen in ring cycle w+3). When it falls while the node
waits for the acknowledge, the node drops the request and answers status 1 in the same
way. For about three ring cycles after a core reset ends, a request can still answer
status 1.

A new request waits in the node until the acknowledge of the previous one has fallen.
A ring reset clears the node, the request included. The core completes an access that it
has already seen and drops its acknowledge when it sees the request low, and the response
is lost. The node raises no new request until it sees that acknowledge low.

While the node drives a response, words arriving on ``ring_in`` are not forwarded, as the
interface specification allows.


Size
----

The top's own logic, synthesized at the slow corner with the slices as black boxes and
``QUEUE_DEPTH`` 16, has 33,852 cells, of which 10,446 are registers and 214 clock gates,
and 7,333 um2 with its four macros. The layout estimate of that run meets the 1,119.9 ps
clock. Most of the registers sit in these groups:

.. list-table:: Largest register groups
   :header-rows: 1

   * - Group
     - Registers
   * - in-flight line indices (2 x 64 x 24)
     - 3,072
   * - counters (55 of 32 bits and four 4-bit maxima)
     - 1,776
   * - queue fingerprints (16 x 64)
     - 1,024
   * - queue line indices, holders and age matrix (16 x 24, 16 x 7, 120 pairs)
     - 616
   * - eviction buffers and partial FIFO (10 x 136)
     - 1,360
   * - AXI and export port registers
     - about 900


Scan
----

Scan outputs 16 to 23, which belong to the top's own chains, are tied to zero in the RTL.
The chains are stitched after synthesis, and the slices' chains pass through their own
ports.
