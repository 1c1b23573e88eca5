Integration of Cambrian-FC
==========================

Cambrian-FC (module ``flow_cache``) sits between the four port parsers (north) and the
memory subsystem (south) as a strip of about 760 by 123 um. It takes one descriptor per
packet from each parser, keeps per-flow records on chip, and adds them into a table of
32-byte lines in external memory over an AXI4 master port. Records it cannot place there
leave on a 256-bit export stream. Registers are reached over the chip's register ring.

Ports, formats, registers and reset timing are specified in "Interface of Cambrian-FC".
These notes give what the chip around the block must provide and what it may rely on.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Ports timed on it
   * - ``clk``
     - 892.9 MHz (1,119.9 ps)
     - 100 MHz
     - descriptors, ``time_base``, AXI4, export, ``scan_en``
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - ``ring_in_*``, ``ring_out_*``

Both clocks enter as plain clocks. No divided or generated clock crosses the boundary, and
the block makes none of its own. The only crossing inside is the ring handshake, through
two-flop synchronizers, so the two clocks need no phase relation.

The block is closed against this environment, and the chip must keep to it:

.. list-table:: Port budgets at the block's pins
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``descn_valid``, ``descn_data``
     - input delay 450 ps (parser adjacent to the north edge)
   * - AXI4 and export, both directions
     - 560 ps (controller at the far end of the south edge)
   * - ``time_base``
     - input delay 500 ps
   * - ring ports
     - 4.0 ns
   * - scan ports
     - 4.0 ns in shift mode, 560 ps in function mode
   * - every input
     - driven by ``BUFx4_ASAP7_75t_R`` or stronger
   * - every output
     - at most 10 fF of load

Setup is closed at SS (0.63 V, 100 C) with 30 ps of uncertainty, and hold also at FF with
8 ps.


Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring node) are active low, may assert at any time
without a clock, and are released inside the block through synchronizers in their own
domains. Either can be used alone.

- ``rst_n`` is also the ARESETn of the block's AXI4 master port. AXI4 requires both ends of
  an interface to be reset together, so the memory controller's slave port (or the
  interconnect port facing the block) must be in reset whenever ``rst_n`` is low. Otherwise
  a response for a transaction issued before the reset can reach the block after it and be
  taken for a new one, or a W beat can land on the wrong line.
- While ``rst_n`` is low no descriptor is counted, so the parsers may keep sending.
- A core reset clears every record, counter and control register. Software must write the
  configuration again after it. The ring keeps working, and an access to a core register
  answers status 1 until the core is out of reset. A request that the core answered just
  before the reset, but whose answer the reset cleared, also reads status 1, and a write in
  flight across a core reset never takes effect.
- ``rst_n`` must stay low for at least three ``ring_clk`` cycles (30 ns). A shorter pulse can
  pass unseen by the ring node, and a request in flight may then be answered with status 0
  after the core has been cleared.
- A ring reset changes nothing in the core. A response in flight is lost, so the ring
  master must not count on an answer to a request outstanding across a ring reset.

``test_mode`` high bypasses both synchronizers, so in scan the reset pins act directly and
must be held high during shift and capture. ``test_mode`` may change only while both reset
pins have been high for at least four cycles of their own clock.


Register ring
-------------

The block is one node of the ring (``RING_NODE`` 1), with ``ring_in`` on the west edge and
``ring_out`` on the east edge. Frames for other nodes pass one ring cycle later.

The ring master must keep one request outstanding at a time: it sends the next request
only after the response to the previous one has come back. The response leaves within 16
ring cycles of the request's data word. A word that arrives on
``ring_in`` while the node sends its response is lost, and the rule above is what keeps
that from happening.


Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``descn_valid``, ``descn_data`` of port n straight above slice n, in the parser's
       pin order (ports 0 and 1 west to east, ports 2 and 3 east to west); ``clk`` and
       ``rst_n`` above the middle
   * - south
     - AXI4 and export (889 pins), centred under the middle of the strip; the scan
       chains of the slices (bits 0 to 15) and of the top's ``clk`` domain (16 to 22)
   * - west
     - ``time_base``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``scan_en``,
       ``test_mode``, and the ``ring_clk`` scan chain (bit 23)
   * - east
     - ``ring_out_*``

Layer and pitch of each group are in "Top-level implementation", section "Pin plan". Over
the block, M1 to M7 are taken, and M8 and M9 carry its supply.


Time base
---------

``time_base`` is a 32-bit count of ticks, synchronous to ``clk``. The block requires:

- a tick of at least 4,096 cycles of ``clk``, because the aging scanner must pass every
  record at least once per tick (a sweep takes about 3,100 cycles at line rate);
- a count that only rises, by one per tick, and wraps at 2^32;
- one source for all four ports. The block registers it twice and hands the same copy to
  every slice, so the four slices always agree on the stamp.

The stamps of the off-chip records are in these ticks, so the collector needs the tick
period to turn them into time.


AXI4 port
---------

The engine issues single-beat 32-byte reads and writes with 6-bit IDs, up to 64 reads and
64 writes outstanding, and accepts responses in any order. These attributes never change
and are tied at the interconnect, since they are not ports:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``AxLEN``
     - 0 (one beat)
   * - ``AxSIZE``
     - 5 (32 bytes)
   * - ``AxBURST``
     - INCR
   * - ``WSTRB``
     - all ones
   * - ``WLAST``
     - high

``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS`` and ``AxREGION`` are not ports either and
are tied as the memory system requires. Whatever ``AxCACHE`` is chosen, a read issued
after the B of a write to the same line must return the written data, because the engine
relies on exactly that to add a second record of a flow to the first.

The engine holds ``axi_rready`` and ``axi_bready`` high except while it cannot take the
response (``axi_rready`` falls while the export stream is stalled or no write ID is free).
``axi_rlast`` is not read. A response with an ID that has nothing outstanding is a fault
of the controller, with an undefined outcome.

The table
~~~~~~~~~

The table holds 2^``TABLE_INDEX_BITS`` lines of 32 bytes from ``TABLE_BASE`` (32-byte
aligned, 40-bit address). The default of 20 index bits takes 32 MiB. A line whose bit 232
is clear counts as empty, so the table must be cleared to zero before the first descriptor
is taken. ``TABLE_BASE`` and ``TABLE_INDEX_BITS`` must be changed only while ``STATUS``
shows the queue empty (bit 4) and nothing outstanding (bit 5), for example after a flush,
because a change while lines are in flight breaks the ordering of two drains of one line.


Export stream
-------------

``export_valid`` holds a 256-bit record until ``export_ready`` is seen high. The collector
may stall the stream at any time. A stall backs up into the engine, the queue and the
slices' FIFOs, and once those are full, evictions that descriptors force are dropped and
counted in ``DROPS``, ``DROPPED_PACKETS`` and ``DROPPED_BYTES``. No record is lost without a
count. There is no ordering between exports and AXI writes.


What the block never does
-------------------------

- It never back-pressures a descriptor. There is no ready signal, and every descriptor
  taken while the core is out of reset is counted.
- It never issues a burst, a partial write or a second transaction to a line that is
  already in flight.
- It never drops a record silently. A forced eviction that finds a full FIFO, and a line
  whose write is answered with an error, are counted.
- It never drives an AXI or export valid, or takes a descriptor, while the core is in
  reset.


Power
-----

The static IR-drop limit of 2.5% per rail is divided inside the block, 1.0% within a slice
and 1.5% in the top's grid, so the chip's grid must land on the block's M9 supply with its
own drop on top of that. The macros are counted at these figures:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - mW each
     - mW
   * - ``fakeram_256x128`` (ways)
     - 16
     - 3
     - 48
   * - ``fakeram7_64x256`` (line buffer)
     - 1
     - 3
     - 3
   * - ``fakeregfile_32x46`` (queue)
     - 3
     - 1
     - 3

The macros take 54 mW. Cell power follows from the activity of the sustained workload
run and is reported with the hand-off.


Scan and test
-------------

The block has 24 scan chains, each in one clock domain: bits 4s+3 to 4s of ``scan_in`` and
``scan_out`` belong to slice s, bits 22 to 16 to the top's ``clk`` domain and bit 23 to the
``ring_clk`` domain. No chain crosses domains, so no lockup latch is needed between them,
and the chip's test controller can shift all of them together at 100 MHz.

``scan_en`` high shifts every chain and opens every clock gate (it is their test enable).
``test_mode`` high bypasses the reset synchronizers, which, with the first flop of each
clock-domain synchronizer, are in no chain. Both are held low in function mode.
