Integration of Cambrian-FC
==========================

Cambrian-FC (module ``flow_cache``) sits between the four port parsers (north) and the
memory subsystem (south) as a strip of about 805 by 134 um. It takes one descriptor per
packet from each parser, keeps per-flow records on chip, and adds them into a table of
32-byte lines in external memory over an AXI4 master port. Records it cannot place there
leave on a 256-bit export stream. Registers are reached over the chip's register ring.

Ports, formats, registers and reset timing are specified in "Interface of Cambrian-FC".
These notes give what the chip around the block must provide, what it may rely on, and the
views of the block that the chip is given.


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

The budgets count from the mean arrival of the clock at the block's registers, not from the
clock pin. Sign-off measured that arrival on the final layout (run clean-4, equal for both
revisions, whose tops share one layout):

.. list-table:: Mean clock arrival at the top's registers
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 556
     - 398
     - 308
   * - ``ring_clk``
     - 383
     - 290
     - 233

A chip that times the block by its Liberty views needs none of this, since their arcs hold
the block's own clock insertion delay. Only a chip that works from the budgets table alone
must add these arrivals to the clock edge at the pin.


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
  answers status 1 until the core is out of reset. A request that the core answered before
  the reset reached the ring node gets its own answer, one that the reset overtook reads
  status 1, and no response mixes the two. No write in flight across a core reset outlasts
  it.
- ``rst_n`` must stay low for at least three ``ring_clk`` cycles (30 ns). A shorter pulse can
  pass unseen by the ring node, and a request in flight may then be answered with status 0
  after the core has been cleared.
- A ring reset changes nothing in the core. A response in flight is lost, so the ring
  master must not count on an answer to a request outstanding across a ring reset.
- Both pins must be asserted at power-up, and ``ring_clk`` may be stopped then. The core
  leaves reset on ``clk`` alone and works from its reset configuration, but it takes no ring
  request until ``ring_clk`` has run the ring node through its reset, which ends at the
  fourth ``ring_clk`` edge after ``ring_rst_n`` is released, and that has crossed into the
  core. A core reset alone or a ring reset alone leaves the core ready for requests.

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

- a tick of at least 4,096 cycles of ``clk``, so that a sweep of the aging scanner at line
  rate (3,072 cycles) fits in one tick while nothing holds the scanner back. Held back, a
  sweep takes longer ("Cambrian-FC specification", section "Aging sweep");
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
- It never drops a record silently. A forced eviction dropped at a slice's FIFO, and a line
  whose write is answered with an error, are counted.
- It never drives an AXI or export valid while ``rst_n`` is low, and never takes a
  descriptor while the core is in reset.


Power
-----

The block's supply pins are its M9 straps (``VDD`` and ``VSS``, 2.6 um wide, one of each
rail every 7.2 um across the strip). The block's abstract also lists the grid's shapes on
M1, M2, M6 and M8 under the same two pins, but the chip connects at M9 alone. The static
IR-drop limit of 2.5% per rail is divided inside the block, 1.0% within a slice and 1.5% in
the top's grid, so the chip's grid must land on the block's M9 supply with its own drop on
top of that.

The top's drop was judged with the block fed from flip-chip bumps of 16 um in two rows
(y 33.48 and 100.44 um from the block's origin), each rail every 43.2 um along a row and
staggered between the rows. A chip that feeds the block otherwise, at a wider bump pitch
say, must judge the drop again, because M9 is thin and the feed points decide most of the
figure (see "Top-level implementation", section "Power grid").

.. list-table:: Power and static drop at sign-off (base revision)
   :header-rows: 1

   * - Level
     - Power (mW)
     - Drop on VDD
     - Drop on VSS
     - Limit
   * - slice, fed over its M5 pin shapes
     - 33.0
     - 0.20%
     - 0.25%
     - 1.0%
   * - whole block, fed at the bumps
     - 164.3
     - 1.16%
     - 1.04%
     - 1.5%

Figures are from run clean-4. The slice's power is that of the slice testbench's buffer
case, and the block's that of the top's workload test, at the signed-off period and TT, with
each slice counted at its own run's figure (the top's own logic and macros take 32.1 mW of
the 164.3). Its activity comes from a simulation without cell delays, so glitch power is left out. The memory macros have no power model beyond their
Liberty and the figures that the limits give them, so their share of both power and drop is
an estimate. The limits count them at these figures:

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


Scan and test
-------------

The block has 24 scan chains, each in one clock domain: bits 4s+3 to 4s of ``scan_in`` and
``scan_out`` belong to slice s, bits 22 to 16 to the top's ``clk`` domain and bit 23 to the
``ring_clk`` domain. No chain crosses domains, so no lockup latch is needed between them,
and the chip's test controller can shift all of them together at 100 MHz.

``scan_en`` high shifts every chain and opens every clock gate (it is their test enable).
``test_mode`` high bypasses the reset synchronizers, which, with the first flop of each
clock-domain synchronizer, are in no chain. Both are held low in function mode.

Function and shift mode hold ``scan_en`` constant. A third sign-off mode, ``scan_enable``,
times it as a changing input at each level. It reads the shift constraints followed by
``constraints/<level>/scan_enable.sdc``, which only removes the case analysis on
``scan_en``, so ``test_mode`` stays high and the released constraints are read unchanged.
``scan_en`` keeps the shift port budget at the top (at most 4 ns after the clock at the
registers, at least 0). At the top it counts from ``ring_clk`` as well, so that the SE pins of
chain 23 are checked for hold in their own domain and not only bounded as a crossing. At a
slice's pin it may come up to 7 ns after the clock at the slice's registers: the top's 4 ns
and up to 3 ns of the top's buffers across the strip.

The mode covers every SE pin of a scan flop and of a clock gate. The slices' timing views
carry no arc on ``scan_en``, so the top's run stops at the slice pins and the slice's own
run times ``scan_en`` from its pin inwards, against the budget above. The project's flat
timing (``make own-checks``) times ``scan_en`` from the top's port to every SE pin inside the
four slices in the ``scan_enable`` mode, and fails on a pin that it does not reach, on
negative slack, or on a delivery at a slice pin later than the slice's budget. ``make
handoff`` writes the slack of each pin class at each level and corner to
``timing/scan_enable_<level>_<corner>.rpt``, with the arrival at the four slice pins, and
fails where an SE pin is not reached or a slack is negative.

.. list-table:: Worst slack from ``scan_en`` to SE pins, base revision, ``make handoff`` of run clean-4
   :header-rows: 1

   * - Level, pins
     - Setup slack, ns (SS / TT / FF)
     - Hold slack, ps (SS / TT / FF)
   * - slice, 8,282 scan flops
     - 2.52 / 2.65 / 2.71
     - 61 / 52 / 40
   * - slice, 274 clock gates
     - 2.49 / 2.64 / 2.70
     - 172 / 119 / 91
   * - top, 10,441 scan flops
     - 4.02 / 4.61 / 4.94
     - 76 / 66 / 58
   * - top, 214 clock gates
     - 4.14 / 4.69 / 4.99
     - 515 / 369 / 287

The slice's setup slack on ``scan_en`` is about 3 ns less than in release 1.1, because its
budget grew from 4 to 7 ns.

Flat, ``scan_en`` reaches all 34,224 SE pins of the four slices, with at least +3,822.6 ps
of setup slack at SS and +419.8 ps of hold at FF, and arrives at the slices' pins up to
5,425.1 ps after their registers' mean clock at SS (slice 3), 1,574.9 ps inside the slices'
budget (run clean-4). In run top-28 the top's repair buffers took it through 8 to 19 cells
to each slice pin. In release 1.1 they were 28 to slice 3, and it arrived there at 6,345.9 ps.

The test controller may therefore change ``scan_en`` with the shift clock running, from a
register on ``clk`` (or ``ring_clk``) within the budget above. ``test_mode`` must stay
static through shift and capture. A capture pulse at the function period right after
``scan_en`` falls is not covered, since the mode times ``scan_en`` at the shift period.


Hand-off views
--------------

``make handoff`` writes the views of both revisions to ``build/handoff/base`` and
``build/handoff/revised``, and ``make handoff HANDOFF_REVISIONS=base`` writes one. The base
revision is the block as specified. The revised revision adds the end-of-flow export
("Interface of Cambrian-FC", section "End of flow (revised revision)") as an ECO on the
routed slice, and finishes the base top's routed database again with the revised slice.
The slice's outline, pins and clock tree stay as they are, so both revisions present the
same ports at the same places.

The target copies finished views, writes the timing reports and the block's abstract, and
compares each timing view with its level's own timing, adding a margin where the view is
kinder. It runs no layout step and no sign-off run. Every input is checked before anything
is written, and a missing or empty one stops the target with its name. It also stops when
the top was finished on other slice views than the slice's own, and when a level's sign-off
run did not read the very GDS and constraints that are handed off (at the top, also the
slice views it was finished on), so the parasitics and drop taken from that run always
belong to the handed-off layout. Each file is written beside
its place and moved there whole. ``MANIFEST`` lists every file with its size, its SHA-256 and
what made it. It is written last and removed when the target starts, so a folder without
one is unfinished.

.. list-table:: Views of a revision (``build/handoff/REVISION``)
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Rests on
   * - Slice abstract
     - ``abstract/flow_slice.lef``
     - ``make slice-abstract`` (revised: ``make slice-eco``), from the slice's final
       database
     - M1 to M5 kept within 1 um of the outline and closed inside ("Slice implementation",
       section "Views for the top"). Equal to the copy that the top was finished on.
   * - Slice timing views
     - ``abstract/flow_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make handoff``, from the views of the same targets that the top was finished on,
       with the margins below
     - functional mode only, for both modes, no driving cell on the inputs, clock
       propagated, the flow's own routed SPEF, the way macros' typical view
   * - Block abstract
     - ``abstract/flow_cache.lef``
     - ``make handoff``, ``flow/scripts/handoff_abstract.tcl`` on the top's final database
     - every layer that the block uses closed over its outline, M1 to M9, with the signal
       pins at the edges and the supply pins on M9
   * - Block timing views
     - ``abstract/flow_cache_slow.lib``, ``_typical.lib``, ``_fast.lib`` (function mode),
       ``abstract/flow_cache_shift_slow.lib``, ``_typical.lib``, ``_fast.lib`` (shift mode)
     - ``make handoff``, one mode and corner a session, then the margins below
     - the mode's constraints without driving cells, sign-off's SPEF, the slices' views and
       the memories' typical views
   * - Block GDS
     - ``gds/flow_cache.gds``
     - ``make top-signoff-build`` (revised: ``make top-eco``), the flow's GDS step
     - the four slices merged in. The memory macros are empty cells.
   * - Slice GDS
     - ``gds/flow_slice.gds``
     - ``make slice-final`` (revised: ``make slice-eco``)
     - the way macros are empty cells
   * - Netlists
     - ``netlist/flow_slice.v``, ``netlist/flow_cache.v``
     - the flow's finishing step, as for the GDS
     - the final, routed netlists. The top's holds the slices and memories as instances.
   * - Parasitics
     - ``spef/LEVEL_CORNER.spef``
     - the level's sign-off run, else the flow's routed SPEF
     - each level's own nets. ASAP7 has one set of extraction rules, so the three corners'
       files are equal.
   * - Constraints
     - ``sdc/LEVEL_MODE.sdc``
     - committed in ``constraints/``
     - the port budgets count from the mean clock arrival through ``at_mean_arrival``, from
       the sign-off tool's ``sdc.tcl``
   * - Constraints as timed
     - ``timing/LEVEL_MODE_CORNER.sdc``
     - ``write_sdc`` in each timing session
     - the budgets against the reference register chosen at that corner, without ``sdc.tcl``
   * - Timing reports
     - ``timing/LEVEL_MODE_CORNER.rpt``, ``timing/summary.txt``
     - ``make handoff``, ``flow/scripts/handoff_timing.tcl``, one session a mode and corner
     - the handed-off netlist, SPEF and constraints. The top takes the slices as their
       views.
   * - View comparison
     - ``timing/views.txt``, ``timing/view_margins.txt``, ``timing/slice_views.txt``
     - ``make handoff``, ``scripts/handoff_wrapper.py``
     - each view in a wrapper against its level's own timing reports, the margins added to
       the slice's and the block's views, and the slice on the SPEF of its views against
       sign-off's
   * - Scan enable timing
     - ``timing/scan_enable_LEVEL_CORNER.rpt``, ``sdc/LEVEL_scan_enable.sdc``
     - ``make handoff``, ``flow/scripts/scan_enable_report.tcl``, one session a level and
       corner
     - the shift constraints with ``scan_en`` free, the handed-off netlist and SPEF; the
       worst slack to each class of SE pin, and the count of pins reached
   * - Static IR drop
     - ``ir/LEVEL.txt``, ``ir/LEVEL_VDD.voltage.csv``, ``ir/LEVEL_VSS.voltage.csv``
     - the level's sign-off run, taken as it stands
     - workload power and ideal feeds, at the slice's M5 pin shapes and at the top's bump
       points
   * - Manifest
     - ``MANIFEST``
     - ``make handoff``
     - every file above

Here ``LEVEL`` is ``flow_slice`` or ``flow_cache``, ``MODE`` is ``func`` or ``shift``, and
``CORNER`` is ``slow``, ``typical`` or ``fast``.

Timing views and corners
~~~~~~~~~~~~~~~~~~~~~~~~

Each corner is timed with its own standard-cell Liberty, SS (0.63 V, 100 C), TT (0.70 V,
25 C) or FF (0.77 V, 0 C), and only that corner is loaded in a session. With several loaded,
a view takes the slow corner's clock-to-output, which hides hold misses at the level above.

- The memories have a typical view only (0.7 V, 25 C): the way macros in the slice, and the
  line buffer and queue macros in the top. The flow, sign-off and the hand-off load that
  view at every corner, and the constraints derate the macros' cell delays by 10% either
  way in place of 5%. Their clock-to-output at SS and FF is therefore an estimate. Their
  setup and hold checks keep the typical values at every corner, since the derate names
  cell delays only. Every path of the slice's slow and fast views that passes a way macro
  carries the same estimate.
- The slice's views hold functional mode alone. At the top, shift is timed through them
  too. Their scan inputs and outputs have arcs, and ``scan_en`` has none. A view written at
  SS from the shift constraints (``scan_en`` high) differed from the functional one only in
  the clock pin's transition table, by 0.3 ps, and gave every port the same slack in the
  wrapper, so no separate shift view is written.
- The slice's views are written on the flow's routed SPEF, and flat timing reads the same
  file. For the same wires it holds about 9% more capacitance than sign-off's extraction, on
  every net of the slice, so the views and flat timing are the pessimistic side of the
  slack that the slice is signed off on. The table below gives every corner.
- At the top, a path that starts or ends inside a slice is timed through the slice's arc
  rather than its gates, and the slice times its own part against its port budgets. Only
  the flat timing of both netlists ("Verification checks of Cambrian-FC", section "Flat
  timing") follows such a path gate by gate, and it is not part of the hand-off.
- The block's views leave out the exceptions that name ``-through`` or ``-to`` points, here
  the bounds on the crossings between ``clk`` and ``ring_clk``. An arc of the views that
  passes a crossing may therefore be tighter than the block's own timing.

The hand-off's timer and sign-off's count an output's budget from different ends of the
reference register's clock arrival. Sign-off takes the late arrival for setup and the early
one for hold. The hand-off's timer does the opposite, as on-chip variation gives for a
capturing clock, so an output path reads worse there by the register's spread between
early and late arrival. At the slice's worst output (``drop_packets[2]``) that was 46 ps at
SS, 32.5 ps at TT and 26 ps at FF in release 1.1. Inputs count from the launching side,
where both agree. In run clean-4 the slice's worst paths end at registers, and the hand-off
reads them within 1.3 ps of sign-off for setup and equal for hold. The top's worst hold paths
and its worst setup path at SS in function mode stay inside the top. Its other worst setup
paths run from ``rst_n`` to ``axi_awvalid``, since the port valids are gated by the core reset
synchronizer's output. In function mode that path is bounded by ``set_max_delay
-ignore_clock_latency``, and the top's figures are within 2.5 ps of sign-off's. In shift mode
it is timed as an output against the clock, so the hand-off reads it 45.4 to 81.1 ps below
sign-off, about the reference register's spread between early and late arrival (43.1 to
77.7 ps).

.. list-table:: Worst slack of the hand-off's timing in run clean-4, base revision, with the revised revision's in parentheses where it differs by more than 0.5 ps (ps)
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - slice
     - ``func``
     - 4.5 (3.2)
     - 82.0 (80.5)
     - 117.4 (118.0)
     - 28.9
     - 19.7
     - 14.4
   * - slice
     - ``shift``
     - 4,933.7 (4,932.3)
     - 5,032.6 (5,031.1)
     - 5,080.8
     - 28.9
     - 19.7
     - 14.4
   * - top
     - ``func``
     - 52.2
     - 229.7
     - 313.5
     - 33.6
     - 21.1
     - 14.1
   * - top
     - ``shift``
     - 1,411.0
     - 1,581.1
     - 1,679.5
     - 33.6
     - 21.1
     - 14.1

``timing/summary.txt`` of each revision sets these beside the sign-off runs' figures. The
top is timed on the margined slice views (see below), and its worst slack is the same as on
the views it was finished on, in every mode and corner of both revisions, because none of
its worst paths passes a margined arc. Paths through the slices' ports lose slack, most
where they leave a slice. We measured the worst slack at the slices' pins in the top's
timing sessions on both sets of views in release 1.1. It has not been measured on a later
layout.

.. list-table:: Top's worst slack through the slices' pins in function mode, base revision of release 1.1, on the views the top was finished on and on the margined views (ps)
   :header-rows: 1

   * - Paths
     - SS
     - TT
     - FF
   * - into a slice, setup
     - 48.6, 48.6
     - 207.1, 207.1
     - 286.0, 286.0
   * - into a slice, hold
     - 61.6, 59.3
     - 42.1, 41.5
     - 30.3, 29.2
   * - out of a slice, setup
     - 180.9, 164.1
     - 305.5, 294.3
     - 364.9, 355.9
   * - out of a slice, hold
     - 67.0, 53.2
     - 41.4, 32.4
     - 26.3, 18.9

Shift mode lost the same hold slack. In the revised revision the outputs lost slack at TT
alone (setup 305.5 to 294.2, hold 41.5 to 32.4 ps), since its worst output paths at SS and FF
carried no margin. No slack at the top became negative, and in run clean-4 the top's worst
slack on the margined views is +52.2 ps for setup and +14.1 ps for hold.

Views against each level's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port of the slice's or the block's views has more setup or hold slack in a wrapper than
the level's own timing gives it, at any corner and in either mode. ``make handoff`` checks
this for each revision, level, mode and corner, the slice's functional view in both modes.
The view is the one cell of a wrapper with the level's ports, timed under the level's
constraints as timed (``timing/LEVEL_MODE_CORNER.sdc``) with clocks propagated and without
derates, which the arcs already hold. Each port's slack is compared with that of the level's
own timing session. The target stops where a view is kinder by more than 0.5 ps, and
``timing/views.txt`` gives the worst difference of each port group. Both revisions pass with
no port kinder than its level. In release 1.1, two copies with one arc shortened, each
checked in place of the handed-off view, stopped the target on that one port:

- the block's slow functional view with the setup constraint of ``desc0_valid`` cut by 5 ps,
  through ``HANDOFF_VIEW_flow_cache_func_slow`` (view 53.8 ps, block 48.8 ps);
- the slice's slow view with the late clock-to-output delays of ``drop_bytes[9]`` cut by
  5 ps, through ``HANDOFF_VIEW_flow_slice_func_slow`` (view 143.5 ps, slice 138.5 ps).

The budgets count from the clock arrival at one reference register, the one nearest the
mean. The timer takes that arrival late where an input launches for setup and early where it
launches for hold, and the other way round where an output is captured. The wrapper moves
each budget by the same arrival, which it reads from the block's own session:

.. list-table:: Clock arrival at the reference register, early and late, both revisions and modes of run clean-4 (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 516.7, 594.3
     - 369.4, 427.3
     - 286.5, 329.7
   * - ``ring_clk``
     - 353.2, 412.1
     - 267.8, 311.8
     - 215.7, 251.1

In release 1.1, a wrapper that moved every budget by the mean arrival instead left the
block's ports 37 to 50 ps more slack than its own timing at SS, because the block counts from
these two ends of the reference register's arrival and not from the mean. A chip that works
from the budgets table alone and counts from the mean is held to a tighter window than the
block was closed against.

With the budgets moved alike, the raw views of ``write_timing_model`` were still kinder at
some ports. An output's delay tables are indexed by the whole net's capacitance, the
block's own wire to the pin included, while a timer that loads the view counts the external
load alone (``scan_out[10]`` in release 1.1: 5.05 fF of wire, 31.9 ps kinder at SS). Where
the view is kinder, ``make handoff`` adds the difference, rounded up to 0.1 ps, to every arc
of that port and check: to the setup and hold constraints of an input, to the late
clock-to-output delays of an output for setup, and off the early ones for hold. The cause of
the remaining input hold differences is not traced. A combinational arc takes the larger of
its output's and its input's margin, so an input whose paths all leave through such arcs is
margined too. The margins are listed by view and port group in ``timing/view_margins.txt``.
Their largest values are equal for both modes except at the reset pins and at the port
valids (``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``export_valid``):

.. list-table:: Largest margin in the block's views, setup and hold, base revision of run clean-4, with the revised revision's in parentheses where it differs (ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - inputs
     - 0.6, 14.9
     - 0.4, 12.1
     - 0.3, 9.2
   * - outputs other than the port valids
     - 35.0 (35.5), 33.4 (33.2)
     - 25.0 (25.2), 23.7 (23.6)
     - 19.3 (19.2), 18.3 (18.4)
   * - port valids, function mode
     - 122.8, 25.2
     - 68.8, none
     - 41.7, 13.3
   * - port valids, shift mode
     - 22.7, 25.4
     - 15.4, none
     - 11.5, 13.7
   * - ``rst_n``, function mode
     - 539.3, none
     - 384.7, none
     - 298.0, none
   * - ``ring_rst_n``, function mode
     - 347.7, none
     - 263.6, none
     - 212.0, none
   * - ``rst_n``, shift mode
     - 22.7, 0.3
     - 15.4, 0.2
     - 11.5, 0.2
   * - ``ring_rst_n``, shift mode
     - none, 1.4
     - none, 1.1
     - none, 0.9

The reset pins' margin is large because the block bounds them with ``set_max_delay
-ignore_clock_latency``, while the view's arcs hold the clock's insertion delay. The port
valids are gated by the core reset synchronizer's output, so the block's worst paths through
``rst_n`` end at them, and the view carries those paths as combinational arcs from ``rst_n``
to the valid pins. At the slow corner the function-mode view therefore carries 539.3 ps of
setup margin on ``rst_n`` and up to 122.8 ps on the port valids. These margins are
pessimism for a chip that times the block by its views. With them in place the views are
also less kind than the block at some ports, at most 21.9 ps in the base revision
(``scan_out[23]`` hold at SS), and at the inputs at most 11.4 ps (``scan_in[21]`` setup at
SS).

The slice's views are margined in the same way. The views that the top was finished on are
an input of the hand-off and stay with the top's build, since the top's layout and sign-off
rest on them. The hand-off checks them in a wrapper under the slice's own budgets in both
modes and adds the larger of the two modes' differences. As they came, they were kinder than
the slice's own timing on sign-off's extraction at every output of the base revision, by 7.2
to 20.5 ps for setup and 10.5 to 39.8 ps for hold at SS in release 1.1, and at the scan
inputs by up to 16.8 ps for hold. The cause is not traced. The largest margins are:

.. list-table:: Largest margin in the slice's views, setup and hold, base revision of run clean-4, with the revised revision's in parentheses where it differs (ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - inputs
     - 5.9, 7.4 (7.3)
     - 5.6, 5.9 (5.8)
     - 5.0, 4.8
   * - outputs
     - 16.7 (15.6), 33.3 (28.6)
     - 14.0 (11.7), 22.5 (19.2)
     - 10.9 (12.6), 12.5 (15.0)

These margins are pessimism at the top, where they cost the slack given in "Timing views and
corners". With them in place the slice's views are also less kind than the slice at some
ports, where they were already so before the margins: at most 8.3 ps in the base revision
(``desc_data[51]`` setup at SS). Paths through the slice's ports are followed gate by gate
only by the flat timing of both netlists.
``timing/slice_views.txt`` sets the slice's worst slack on the SPEF of its views beside its
slack on sign-off's extraction:

.. list-table:: Slice on the SPEF of its views against sign-off's extraction, worst slack of the base revision in run clean-4, revised in parentheses (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - ``func``
     - SS
     - 0.6 (-0.3)
     - 4.5 (3.2)
     - 29.4 (29.4)
     - 28.9 (28.9)
   * - ``func``
     - TT
     - 80.6 (80.2)
     - 82.0 (80.5)
     - 20.2 (20.2)
     - 19.7 (19.7)
   * - ``func``
     - FF
     - 125.1 (124.7)
     - 117.4 (118.0)
     - 14.7 (14.1)
     - 14.4 (14.4)
   * - ``shift``
     - SS
     - 4,928.8 (4,927.9)
     - 4,933.7 (4,932.3)
     - 29.4 (29.4)
     - 28.9 (28.9)
   * - ``shift``
     - TT
     - 5,030.4 (5,029.9)
     - 5,032.6 (5,031.1)
     - 20.2 (20.2)
     - 19.7 (19.7)
   * - ``shift``
     - FF
     - 5,080.0 (5,079.4)
     - 5,080.8 (5,081.2)
     - 14.7 (14.1)
     - 14.4 (14.4)

The views' SPEF and sign-off's extraction agree within 7.7 ps at every corner in both
revisions. On the SPEF of its views the revised slice misses setup at SS by 0.3 ps, on the
path from ``scan_in[0]`` that meets by 3.2 ps on sign-off's extraction. For the same wires
the flow's extraction holds about 9% more capacitance on every net of the slice than
sign-off's (run record "Release 1.2: why the revised strip's flat setup
read +5.7 ps"), so the views and flat timing, which read that SPEF, are the pessimistic side.
In release 1.2 the revised revision's views read 22.5 ps less setup at SS than sign-off, on
the copied cone of ``close_record`` with nets up to 40 um long. In run clean-4 the gap is
3.5 ps.

The slice's port budgets come from flat timing of the strip. On the strip of run clean-4
every minimum holds by 3.1 ps or more, and every maximum but one by 20.4 ps or more. Flat
timing reads the share of ``scan_out[3]`` of slice 2 outside the slice at 760.7 ps at the slow
corner (764.7 ps in the revised strip), against the 760 ps maximum output delay that the
slice is timed with (4,200 ps in shift mode), so for that output the slice's own setup timing
and its views are 0.7 ps (revised 4.7 ps) kinder than the strip. Flat timing meets the path.
The miss is listed as ``scan_out_setup_budget``.

What the chip must supply
~~~~~~~~~~~~~~~~~~~~~~~~~

- Supply at the M9 straps, from bumps placed as in "Power" or with the drop judged again,
  and the chip's own drop within what the block leaves of 2.5%.
- ``clk`` and ``ring_clk`` as plain clocks at their periods, with no phase relation needed
  between them, and every input driven and every output loaded as in "Clocks".
- ``rst_n`` with the memory controller's reset, and ``ring_rst_n``, as in "Resets".
- The environment of each port within its budget, counted from the mean clock arrival, or
  timed with the block's views. A chip flow without the sign-off tool's ``sdc.tcl`` reads the
  constraints as timed at its corner, which name the reference register.
- A test controller that shifts the 24 chains, holds the reset pins high in shift and
  capture, and changes ``scan_en`` and ``test_mode`` only as "Scan and test" allows.
- Layout and views of the three memories. In both GDS files they are empty cells named
  ``fakeram_256x128``, ``fakeram7_64x256`` and ``fakeregfile_32x46``, which the chip's
  layout must fill before DRC and LVS. Slow and fast views of them would replace the
  estimate above.
- Antenna checks of the nets that cross the block's edge, on the merged GDS. Neither
  abstract LEF carries antenna figures.
- Routing over the block above M9 only. M1 to M7 are taken and M8 and M9 carry the supply.
