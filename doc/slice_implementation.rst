Slice implementation
====================

The hardened slice ``flow_slice`` holds four way macros (``fakeram_256x128``, 16.72 by
84 um, every pin on its west edge on M4) and about 17,000 standard cells around them.
It is placed four times in the strip, slices 2 and 3 mirrored, so everything below is
drawn in the slice's own R0 frame. This note derives the outline, the macro and pin
places, the supply grid and the port budgets, and records the results. The
schedule of the slice is in "Flow-cache slice". ``flow/floorplan.py`` computes every
figure below from the synthesized netlist, and the hooks in ``flow/scripts`` apply them.

.. figure:: figures/slice_placed.png
   :width: 60%

   The placed slice (run slice-27): ways 0 to 3 from west to east, the logic in the
   middle channel and the rows above the macros.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the utilization target of 53% at RTL freeze. Utilization counts
standard cells, taps and macros over the die. We count the cells of the netlist at RTL freeze
(``239fd23``) with every flip-flop already at the area of its scan twin, since the swap comes
right after the floorplan. ``flow/floorplan.py derive`` prints this table from the netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - standard cells, scan flops counted
     - 4,948 um2
     - synthesized netlist, slow-corner Liberty areas
   * - taps
     - 74 um2
     - the 2,540 taps of the release 1.1 slice
   * - way macros
     - 5,618 um2
     - 4 x 16.72 x 84 um
   * - die at 53%
     - 20,076 um2
     - sum / 0.53
   * - height
     - 125.28 um
     - macro 84 um + 41 um of rows, up to a multiple of 2.16 um
   * - width
     - 160.272 um
     - die / height, up to a multiple of 0.432 um
   * - utilization
     - 53.0%
     - after rounding; 53.1% by the targets check, with the new outline's 86 um2 of taps

The height is set by the macros and the rows above them. No signal can cross a way macro
below M5 (its obstruction covers M1 to M4, and M6 belongs to the top), so all horizontal
wiring between channels, and the lookup, forwarding and S3 logic, lives in the rows above
the macros. The first outline (149.04 x 114.48 um, derived before the narrowed reads) had
30 um there, and its global route put 1,667 of its 1,810 horizontal edges over capacity in
them. The new outline gives those rows 41 um, and the router's overflow fell from 2,415
edges to 66 (run record ``runs/slice-27-outline.rst``). The height grid of 2.16 um keeps
whole pairs of rows (the supply rails alternate) and whole M4 tracks, and the width grid of
0.432 um keeps whole sites and whole M5 tracks. The outline is fixed in ``flow/floorplan.py``
and in the sign-off limits (20,100 um2 at most), so later logic raises the utilization
instead.

The core stops one row (0.27 um) short of the north and south edges. With the core equal to
the die, the rails, wells and strap vias of the end rows reached up to 46 nm past the
outline. The macros still stand flush with the south edge, below the core, placed by the
database because the macro placer keeps macros inside the core. A first try with the macros
lifted onto the core (y = 0.288 um) left a slot under them that the router filled with
wires and could not clean. The routed GDS now lies within (0, 0) and (149.04, 114.48).

Macros and channels
~~~~~~~~~~~~~~~~~~~

::

     0      west    way 0   way 1     middle      way 2   way 3   east   W
     +---------------------------------------------------------------+ 114.48
     |     rows above the macros: S0 to S3, write buffer, FIFO       |
     |                desc pins (north, centred)                     | east
     +-------+-------+-------+---------------+-------+-------+-------+ pins
     |       |  R0   |   MY  |               |  R0   |   MY  |       | 84
     |      <|pins   |   pins|>             <|pins   |   pins|>      |
     |       |       |       |               |       |       |       |
     +-------+-------+-------+---------------+-------+-------+-------+ 0
               16.72   16.72                   16.72   16.72

The macros are upright, flush with the south edge, and stand back to back in pairs, so
that every pin edge faces a channel of logic: way 0 faces west, ways 1 and 2 face the
middle channel from both sides, and way 3 faces east. The outer channels are 16.416 um wide
and the middle channel takes the rest, 60.56 um. The middle channel faces two pin edges and
also takes the shared S0 to S3 logic and the write buffer, whose wires to the rows above
all cross its mouth at y = 84 um. The outer channels hold only what the outer ways need
beside their pins (27% and 34% placed in release 1.1, against 57% in the middle), and stay
wider than the 14 um under which rows beside a macro get no taps. An even split by pin
edges (1, 2, 1) left the outer channels nearly empty and put 91% of the trial route's
overflow at the mouth of the middle channel (run record ``runs/slice-4-channel-mouth.rst``).

The macro script finds the macros by their master, sorts them by instance name and
places way w at place w, fixed. A halo of 2 um keeps cells and rows off the macros.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and layer
     - Order
   * - ``desc_valid``, ``desc_data[0:95]``
     - north, M5, pitch 0.384 um, centred
     - parser's order: valid, then data bit 0 upward, west to east
   * - ``clk``, ``rst_n``
     - east, M4
     - north end of the edge
   * - ``scan_en``, ``scan_in[0:3]``, ``scan_out[0:3]``
     - east, M4
     - below the clock
   * - ``now``, ``aging_enable``, ``aging_timeout``, ``flush_start``, ``flush_busy``
     - east, M4
     - below the scan group
   * - ``evict_valid``, ``evict_ready``, ``evict_data[0:137]``
     - east, M4
     - middle of the edge
   * - ``event_*``, ``drop_packets``, ``drop_bytes``, ``write_latency``
     - east, M4
     - below the eviction port, to the south end of the edge

The east edge carries 232 pins at a pitch of 0.48 um (10 tracks) with 2 um between
groups, which spreads them over the whole edge. The west and south edges carry no pins.
The descriptor pins sit under the die pins of their port. In the mirrored slices 2 and 3
the east edge faces the middle of the strip, and the descriptor order reads east to west,
so the top turns those wires over on M6 and M7.

Every one of the 190 outputs leaves the slice through a ``BUFx6f`` LVT buffer of its own
in the row nearest its pin (``flow/scripts/output_buffers.tcl``, run before the repair after
placement). The buffers and the port nets are dont_touch. Global placement alone leaves the
port buffers beside their logic, and in run slice-16, 62 of the output drivers stood more
than 20 um from their pins, with up to 527 ps of slew at ``scan_out[1]`` in the slow view.

Place in the strip
~~~~~~~~~~~~~~~~~~

``floorplan.py strip`` places the slices from west to east: a side margin of 10.4 um, slice
0, a channel of 11.7 um, slice 1, the top region of 119.7 um, slice 2, a channel, slice 3
and a side margin, with 4.3 um above and below the slices. The strip is 804.8 by 133.9 um
(6.0:1). Slice origins sit on whole sites and M5
tracks (0.432 um in x, 2.16 um in y). A mirrored slice's origin is offset by 0.024 um, so
that its tracks, counted from its far edge, land on the top's.

Power grid
~~~~~~~~~~

Rails run on M1 and M2 along every row, and straps of 0.12 um on M5 carry VDD and VSS,
alternating every 2.688 um. That step is seven pitches of the descriptor pins, which share
M5 at the north edge, and every strap is centred between two of those pins. Straps in
pairs every 5.4 um had landed on six of the pins (run record
``runs/slice-15-strap-pins.rst``). Stacked vias join the rails to the straps, and the
straps cross the M4 supply bars of each macro, where a macro grid adds M4 to M5 vias. The straps are the
slice's supply pins. The top lands on them from M6, and M6 and above stay free inside
the slice. No point of a rail is more than 2.7 um of M1 and M2 from a via stack. The
slice's share of the static drop limit is 1.0%, judged by sign-off's ``ir`` check once the
slice is routed.

Taps
~~~~

Taps stand every 25 um in a checkerboard, with endcaps, and rows stop 2 um short of the
macros. Every cell is then within 12.5 um of a tap in its row, against the kit's 30 um.

Scan
----

After the floorplan every DFFHQN becomes the SDFH of the same drive and threshold. Both
store D and drive QN, so the polarity of the netlist stays. Until the chains are stitched
SI takes the D net. After global placement the flops are ordered in a serpentine of
10 um columns and cut into four chains of 1,167 flops, ``scan_in[k]`` to
``scan_out[k]``, all on ``clk``. SDFH has QN only, so the chains invert at every stage.
``scan_en`` reaches every SE pin and every clock gate's test enable.

Each chain ends on the free flop nearest its ``scan_out`` pin, and the rest of its share
keeps the serpentine order (``flow/scripts/scan_stitch.tcl``). The output buffer step then
moves the four end flops beside their output buffers and puts their functional loads
behind a buffer of their own, so that each end flop drives two buffer inputs and nothing
else. The scan pins stand next to the clock pins, so the chains end beside the root of the
tree. At the south end of the edge the end flops took the clock about 30 ps after the mean
(run slice-17); beside the clock pin they take it at 293 ps against registers from 268 to
312 ps, and ``clk`` to ``scan_out`` fell from 490 to 418 to 433 ps at the slow corner.

Once the tree is built, ``flow/scripts/scan_order.tcl`` puts each chain in order of its
clock leaves, before any timing repair. It keeps each chain's first and last flop and its
length, walks from leaf to leaf toward the nearest remaining flop, with a later-clocked
leaf counted as farther, and traces the chain again after rewiring. Stitched by place,
three stages in four had crossed from one leaf to another, and the 5% derates on the
unshared clock path, the 8 ps uncertainty and the 10 ps hold margin made repair pad a third
of those. In order of leaves, the hold buffers fell from 2,001 to 986 (1,365 to 187 on SI
pins) and the chain wire from 14.35 to 12.38 mm.

Port budgets
------------

Every budget counts from the mean clock arrival at the slice's registers, and is derived from
flat timing of the strip. For every slice and group of ports, flat timing takes each pin's
worst path on both edges and reads the part of it outside the slice: for an input the arrival
at the first cell inside less the mean, and for an output the period and mean less the
arrival at the last cell inside and the slack (``build/checks/flat/MODE_CORNER.boundary``).
The pin wire counts outside. The slow corner gives the largest share over the group's pins,
and the fast corner the smallest. A budget is the largest share over the four slice positions
plus the 30 ps setup uncertainty, rounded up to 10 ps, and a minimum below zero is the
smallest share less the 8 ps hold uncertainty, rounded down. A budget that already covers its
share with that margin is kept.

The shares below are those of release 1.2's strip (run top-27), from which the budgets were
derived. The own checks (``budgets``) read the same report of every new strip against the
slice's constraints and fail on any group whose share passes its budget.

.. list-table::
   :header-rows: 1

   * - Mode, ports
     - Old budget
     - Largest share, slice
     - New budget
     - Margin
   * - func, ``desc_valid``, ``desc_data`` (in)
     - 480
     - 554.7, slice 3
     - 590
     - 35.3
   * - func, ``rst_n``, ``now``, ``aging_*``, ``flush_start`` (in)
     - 448
     - 649.0, slice 0
     - 680
     - 31.0
   * - func, ``evict_ready`` (in)
     - 448
     - 419.5, slice 0
     - 450
     - 30.5
   * - func, ``evict_valid``, ``evict_data`` (out)
     - 560
     - 627.5, slice 3
     - 660
     - 32.5
   * - func, ``flush_busy`` (out)
     - 560
     - 258.4, slice 0
     - 560
     - 301.6
   * - func, ``event_*``, ``write_latency`` (out)
     - 560
     - 332.3, slice 0
     - 560
     - 227.7
   * - func, ``drop_packets``, ``drop_bytes`` (out)
     - 560
     - 329.3, slice 3
     - 560
     - 230.7
   * - func, ``scan_in`` (in)
     - 560
     - 815.7, slice 2
     - 850
     - 34.3
   * - func, ``scan_out`` (out)
     - 560
     - 727.8, slice 1
     - 760
     - 32.2
   * - shift, descriptors (in)
     - 4,000
     - 4,104.7, slice 3
     - 4,140
     - 35.3
   * - shift, ``rst_n``, ``now``, ``aging_*``, ``flush_start`` (in)
     - 4,000
     - 4,689.8, slice 0 (``rst_n``)
     - 4,720
     - 30.2
   * - shift, ``scan_in`` (in)
     - 4,000
     - 4,255.7, slice 2
     - 4,290
     - 34.3
   * - shift, ``scan_out`` (out)
     - 4,000
     - 4,167.8, slice 1
     - 4,200
     - 32.2
   * - shift, other ports
     - 4,000
     - 627.5 (evictions)
     - 4,000
     - 3,372.5
   * - scan_enable, ``scan_en`` (in)
     - 7,000
     - 5,223.3, slice 3
     - 7,000
     - 1,776.7

All values are in ps. The ``scan_enable`` mode reads the shift constraints first, so its
other ports have the shift budgets. ``scan_en`` is held low in func and shift and has no
timed path there.

Minimums at the fast corner, in ps, in func and shift alike:

.. list-table::
   :header-rows: 1

   * - Ports
     - Old minimum
     - Smallest share, slice
     - New minimum
   * - descriptors (in)
     - 0
     - -14.6, slice 2
     - -30
   * - evictions (out)
     - 0
     - -31.7, slice 1
     - -40
   * - ``flush_busy`` (out)
     - 0
     - -4.5, slice 2
     - -20
   * - events, ``write_latency`` (out)
     - 0
     - -39.1, slice 1
     - -50
   * - drop counts (out)
     - 0
     - -40.7, slice 1
     - -50
   * - controls, ``evict_ready``, scan ports
     - 0
     - 13.0 or more
     - 0

The old budgets were derived from the top's budgets at the die pins and from the share of the
period, not from the strip, and five groups had grown past them. The descriptors count the
parser's 450 ps from one reference register of the top, which takes the clock up to 47 ps
after a slice's mean, and cross the top's port buffers. The end slices' eviction buses cross
the next slice and a channel, about 175 um, before the eviction buffer's ready and clock-gate
logic. The top's configuration registers (``aging_timeout``) and time stage (``now``) reach
the slices across the top's region and the channels. The scan chains enter and leave each
slice through the top's scan ports and buffers. In shift the reset comes from its die pin
across the strip.

The negative minimums come from the same spread of clock arrival: a top register clocked
before a slice's mean reaches it earlier than the mean.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. The same budgets
stand in ``signoff/flow_slice.toml`` and ``signoff/flow_slice_eco.toml``.

Constraints
-----------

``constraints/flow_slice/func.sdc`` and ``shift.sdc`` are in ps and fF. Both set the
setup and hold uncertainty (30 and 8 ps), derates of 5% early and late on cells and nets,
and 10% on the way macros, whose Liberty is typical only. Functional mode holds
``scan_en`` low by case analysis, and shift mode holds it high and runs ``clk`` at 10 ns. The
flow reads ``func.sdc`` with ``scan_en`` left free (environment variable
``SCAN_EN_FREE``), so that the shift paths also take part in timing repair. There are no
other exceptions.

Synthesis
---------

Synthesis reads the slow-corner libraries of RVT, LVT and SLVT and keeps every register
under its source name and polarity. Only DFFHQN flip-flops are allowed, so that each has
an SDFH twin. Instantiated clock gates stay, and none are inferred. The settings are
described with the tools in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
     - Estimate at 1,119.9 ps
   * - first synthesis (RTL draft)
     - 19,200
     - 4,153
     - 273
     - 2,734
     - met by 6 ps
   * - RTL of 23:13
     - 18,487
     - 4,662
     - 274
     - 2,854
     - met by 2 ps
   * - RTL of 23:29
     - 18,723
     - 4,668
     - 274
     - 2,871
     - met by 3 ps
   * - narrowed reads (``239fd23``)
     - 24,639
     - 8,281
     - 274
     - 4,344
     - met by 3 ps

Cell counts include the four macros. The estimate is the synthesis tool's own, with
wires and clock tree. The plan expected 23,000 cells per slice. The first synthesis came out
at 19,200, 17% fewer, with no function cut and no cells added. The narrowed reads add the
partial tags and the update order (3,584 flip-flops under the sets' existing clock gates)
and their reads, and take the slice to 24,639 cells. Synthesis leaves the buffer trees of 18
nets that each load up to 256 register pins to layout (its note FLOW-045), so layout adds
more repair buffers than before.

Layout flow
-----------

``make slice-synth``, ``slice-floorplan``, ``slice-place``, ``slice-cts``,
``slice-route``, ``slice-final`` and ``slice-abstract`` each start from the saved database
of the step before, and run only when the content of their inputs changed
(``flow/flow_slice/slice.mk``). ``make slice-views`` writes timing views of the placed
slice, which CI and the top's placement read. The stages after placement are not part of
CI. The settings of each stage are in ``flow/flow_slice/config.mk``:

- Floorplan: the outline of ``floorplan.py``, scan swap and pins after the floorplan,
  macros, taps and grid, routing on M2 to M5 (clock on M4 and M5).
- Placement: timing and routability driven at a density of 0.60, scan stitching after
  global placement, a buffer at every output pin, slew and capacitance repair, detailed
  placement, then one setup repair on placement parasitics and a second legalization.
- Clock tree: way macro clocks off the tree, spare cells, the tree with a skew limit,
  a buffer for each macro clock, the constraints read again on the built tree, and setup
  and hold repair at the slow and fast corners.
- Routing: global routing with slew, setup and hold repair on its parasitics, antenna
  repair, detailed routing, filler cells.
- Finish: the final database, DEF, netlist and SPEF, the merged GDS and a picture.
- Abstract: the routed LEF and a Liberty view for each corner.

After placement ``slice-place`` writes ``build/flow_slice/placed.def``, the netlist, the
abstract LEF, the reports and a trial global route, and fails if SLVT exceeds 32% of
the cells. The whole flow from RTL to the placed views takes about 2.5 minutes at 5
threads, and from there to the routed views about 8 minutes.

Clock tree
----------

The tree is built on ``clk`` with a skew limit of 25 ps, below the 30 ps within which
sign-off holds the registers on port paths to the mean arrival. Without a limit the tree
builder spends skew on setup slack, which the port budgets cannot follow.

The four way macros are taken off the clock before the tree is built
(``flow/scripts/cts_prepare.tcl``). The tree builder otherwise gives macros a branch of
their own, which clocks them well ahead of the flops that feed and read them, and costs
hold buffers on every address and data input. After the tree each macro clock pin gets a
buffer of its own (``flow/scripts/cts_budgets.tcl``), a twin of the leaf buffer nearest
to the pin, fed from the same net, so the macro sits at the depth of the register leaves.
Hung straight on a leaf, the large clock pin of a macro slowed that leaf's edges to
116 ps at the typical corner for its 14 registers, against the 60 ps that sign-off
allows on ASAP7.

Once the tree stands, the constraints are read again with ``clock_tree_built`` set, so
that the port budgets count from the registers' mean arrival. Setup is repaired with the
slow and fast corners loaded together, then hold with 10 ps in hand. The flow times the
constraints with ``scan_en`` free, so the shift paths from each flop's QN to the next
SI take part in hold repair too.

Most hold buffers sit behind the inputs. Every input has a minimum delay of 0 from the
mean arrival, and with the 5% derates the registers' arrivals spread over about 70 ps,
so each input path needs about that much delay of its own.

In run slice-23 the registers take the clock 366.5 ps after ``clk`` on average at the slow
corner and 202.6 ps at the fast corner, with 33.1 ps of skew and at most 34.1 ps of slew
at the typical corner (sign-off figures). The end flops of the chains stand in the corner
farthest from ``clk`` and take it about 30 ps after the mean.

Spare cells
-----------

The late change adds one term to the eviction condition in S3 (``close_record``, from
``s3_desc`` and flag bits 0 and 2). 34 spare gates stand around the centre of the S3
registers (``u_update.*``), each with its own tie cell on its inputs, so that an ECO can
free one input without rerouting the others. They are placed before the clock tree and
are dont_touch, with their tie cells and nets. There is no spare flop, since a
dont_touch flop stops the tree builder.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``NAND2x1``, ``NAND2x2``
     - 4, 2
   * - ``NOR2x1``, ``NOR2x2``
     - 4, 2
   * - ``AO21x1``, ``AO21x2``, ``OA21x2``
     - 3, 2, 3
   * - ``AO22x1``, ``OA22x2``
     - 2, 2
   * - ``INVx1``, ``INVx2``
     - 4, 2
   * - ``BUFx2``, ``BUFx4``
     - 2, 2

All are RVT, whose footprint every threshold shares, so the ECO can swap one to LVT or
SLVT in place. The new term needs an OR of two flag bits and an AND-OR into the
saturation condition, two or three of these gates, and well under the 1% of the slice's
instances that the change may add or move.

Routing and finish
------------------

Signals route on M2 to M5 and the clock on M4 and M5, with the stock capacity adjustment
of 0.25. After global routing, slew, setup and hold are repaired on its parasitics, and
antennas are repaired (the kit has no antenna rules, so none were found). Before detailed
routing the constraints are read again, with the port delays tied to the routed tree's mean
clock arrival as sign-off ties them, and after it setup and hold are repaired once more on
extracted wires at both corners, hold with 12 ps in hand, since repair on estimates left
the scan input of chain 0 short of hold once routed (run slice-31). Filler cells close
every row after detailed routing. The finish step writes the database, the DEF and
the netlist from the router's own database, extracts parasitics for a report, and merges
the GDS with the kit's cells. The way macros have no layout and stay empty in the GDS.

.. figure:: figures/slice_routed.png
   :width: 60%

   The routed slice (run clean-4), signal wires on M2 to M5.

Views for the top
-----------------

``make slice-abstract`` writes ``build/flow_slice/abstract/routed/flow_slice.lef`` and one
Liberty view for each corner (``flow_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``)
beside it. The LEF keeps the real shapes of M1 to M5 within 1 um of the outline and
closes the rest of each layer. An obstruction over the whole slice on M4 and M5 covered
the pins, so the top could only land vias from M6 on the descriptor pins, which left
shorts between neighbours at 0.384 um. Each view is written in a session of its own, with only that corner's
libraries loaded, the routed SPEF, and a copy of the constraints without
``set_driving_cell``. With several corners loaded, every view takes the slow corner's
clock to output, and a driving cell on the clock port adds its delay to every arc. The
clock is propagated, so every arc holds the tree's insertion delay. The top also reads the
mean clock arrival at the slice's registers from the slice's sign-off report, and sets the
delay of each slice's clock pin from it (see "Top-level implementation", section "Clock
tree").

Results
-------

Setup is reported at the slow corner with ideal clocks, scan flip-flops, derates and
uncertainty. Overflow is the trial global route's excess over capacity after placement,
in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Cells placed
     - Cell area (um2)
     - SLVT
     - Overflow
   * - slice-1
     - first draft
     - -86.0
     - -1,323
     - 21,654
     - 3,342
     - 9.1%
     - 301
   * - slice-2
     - draft, setup repair added
     - +61.7
     - 0
     - 19,976
     - 3,234
     - 6.2%
     - 130
   * - slice-7
     - 22:55, channels 1:3:1
     - +64.1
     - 0
     - 20,235
     - 3,275
     - 7.4%
     - 26
   * - slice-9
     - 23:13
     - +55.9
     - 0
     - 21,034
     - 3,480
     - 4.6%
     - 20
   * - slice-13
     - 23:29
     - +51.9
     - 0
     - 21,026
     - 3,478
     - 4.1%
     - 10
   * - slice-16
     - 23:29, straps moved
     - +83.4
     - 0
     - 21,119
     - 3,473
     - 6.4%
     - 18

A trial clock tree on the placement of run 9 (runs ``slice-10`` and ``slice-11``) had
302 to 317 ps of insertion delay and 14 ps of skew, and closed at +9.8 ps of setup (slow
corner) and +10.0 ps of hold (fast corner) on placement parasitics, with 918 hold
buffers. Run records are in ``runs/``.

``signoff run signoff/flow_slice.toml --early build/flow_slice/placed.def`` on run 13
ended SIGNOFF PARTIAL, with lock, placement (taps), sdc, constrained and exceptions
passed, in 2.6 minutes.

Routed slice
~~~~~~~~~~~~

Runs 16 and 23 took the placement to GDS. Run 23 added the output buffers and the chain
ends beside them, and was the final slice of the first RTL freeze. Run clean-3 is the slice
with narrowed reads in the first outline, built and signed off (SIGNOFF PASS) by one ``make
signoff`` from a clean checkout of commit ``8535114``, and was the slice of releases 1.0 and
1.1. Run slice-27 lays the same netlist out in the derived outline and is the slice of
release 1.2; run slice-28 tried wider port budgets and was not released. Run clean-4 is the
current slice: the RTL of commit ``08bc1a5`` in the derived outline, with the repair after
detailed routing, built and signed off (SIGNOFF PASS, 28 checks) by one ``make signoff`` of
that commit from a clean checkout. The figures are from
``signoff run signoff/flow_slice.toml`` on the final DEF, with extracted parasitics, the
slow corner for setup and the fast corner for hold. Cells exclude macros, taps and
fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func (ps)
     - Hold, func (ps)
     - Setup, shift (ps)
     - Clock skew, port skew (ps)
     - Cells
     - Cell area (um2)
     - Static drop, VDD
   * - slice-16
     - +44.3
     - +9.3
     - +5,436
     - 22.4, 12.2
     - 24,007
     - 3,786
     - 0.36%
   * - slice-23
     - +60.4
     - +7.0
     - +5,420
     - 33.1, 23.7
     - 24,000
     - 3,779
     - 0.29%
   * - clean-3
     - +45.4
     - +10.6
     - +5,389
     - 32.4, 10.8
     - 31,673
     - 5,623
     - 0.34%
   * - slice-27 (new outline)
     - +67.1
     - +10.4
     - +5,452
     - 29.2, 18.5
     - 30,942
     - 5,538
     - 0.19%
   * - slice-28 (budgets, not released)
     - +73.6
     - +10.8
     - +5,431
     - 22.0, 13.2
     - 30,196
     - 5,449
     - 0.22%
   * - clean-4 (current)
     - +3.2
     - +14.4
     - +4,932
     - 26.5, 17.0
     - 31,657
     - 5,577
     - 0.20%

In the slow view of run 23, at the 10 fF load of the port budgets, the arc from ``clk``
to each ``scan_out`` takes 500 to 503 ps with 27 ps of slew (run 16: up to 686 ps and
527 ps). Every output leaves with at most 30.4 ps of slew, from a buffer within 2.4 um of
its pin. Detailed routing left no marker, and antenna checks found nothing. Utilization
rose from 53.0% at the floorplan to 55.5% with the tree, the repair and output buffers and
the spares. With the narrowed reads (run clean-3) the first outline held 62.4% at RTL freeze
and 66.6% once routed. The outline derived from the frozen netlist (run slice-27) holds
53.1% at RTL freeze by the targets check, 54.6% placed by the floorplan check and 56.2%
routed by sign-off's count. Run clean-4 holds 53.1% at RTL freeze and 56.4% routed.

Placed cells by the step that made them, in the final DEF (``scripts/cell_overhead.py``,
which sorts instances by the names that the flow's steps give them), in the first outline
(run clean-3, release 1.1), the derived one (run slice-27, release 1.2) and the current
slice (run clean-4):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Run slice-27
     - Run clean-4
   * - logic from synthesis
     - 23,841 (of 24,635)
     - 23,811 (of 24,635)
     - 23,850 (of 24,716)
   * - setup repair
     - 4,741 (13.9%)
     - 4,206 (12.4%)
     - 4,135 (11.9%)
   * - taps and end caps
     - 2,540 (7.4%)
     - 2,953 (8.7%)
     - 2,953 (8.5%)
   * - hold repair
     - 1,719 (5.0%)
     - 1,624 (4.8%)
     - 2,502 (7.2%)
   * - clock tree
     - 738 (2.2%)
     - 739 (2.2%)
     - 548 (1.6%)
   * - port buffers
     - 320 (0.9%)
     - 319 (0.9%)
     - 318 (0.9%)
   * - slew, capacitance and length repair
     - 246 (0.7%)
     - 175 (0.5%)
     - 236 (0.7%)
   * - spares and their ties
     - 68 (0.2%)
     - 68 (0.2%)
     - 68 (0.2%)
   * - placed without fill
     - 34,213
     - 33,895
     - 34,610

Setup repair is the largest class. Synthesis leaves the buffer trees of 18 nets that each
load up to 256 register pins to layout (its note FLOW-045), among them the set selects of
the partial tags and the update order, and the placement repairs build and rebuild them.
The added room shrank the class by 535 cells (11%) in run slice-27, on the same netlist as
release 1.1, but not at placement, where both outlines came out with about 28,440 cells:
the trees follow from their loads, and the room only spares the repairs after global routing
the detours around crowded edges. We did not split the class into those trees and the rest.
The hold buffers were 2,001 on the first RTL before the chains were put in order of their
clock leaves, and 986 after. In run clean-4 the repair after detailed routing adds 330 of
its 2,502.

Sign-off
--------

``signoff run signoff/flow_slice.toml`` judges the final DEF, the merged GDS and the
final netlist in both modes, at the slow, typical and fast corners, with parasitics
that it extracts itself. The whole run on run 23 with ``--record`` ended SIGNOFF PASS, with
27 checks passed, and wrote the slice's row of figures to ``runs/signoff.csv``.

- Not applicable: antenna (the kit has no antenna rules), frozen, rebuilt, levels, goals,
  faults, and record, which writes the figures and compares none yet.
- Estimates: paths through the way macros, whose Liberty is typical only, and the macros'
  power, which is the 3 mW a macro that the limits give. The workload ran without cell
  delays, so glitch power is not counted.
- Partly checked: DRC ran the flow's deck on 36 of the die's 180 windows, and 13,921
  markers in 10 rules that stock blocks break too are not judged. LVS traces metal and vias
  to the cells' pins and extracts no device. The way macros have no layout and are taken
  as their LEF pins.
- The function checks run the slice inside the top's testbench, so their figures (late
  writes, write latency) move with the top's RTL.
- Configuration: ``desc_data[88]`` to ``desc_data[95]`` stand under ``[[allow]]`` as
  unread inputs, since the specification reserves them.

The static drop of run 23 is 2.04 mV (0.29%) on VDD and 1.61 mV (0.23%) on VSS against the
slice's share of 1.0%, at 27.9 mW of workload power, fed over the 27 VDD and 28 VSS strap
pins on M5. Run clean-3 reads 0.34% at 29.7 mW. Run release-1 reads 0.36% at 33.9 mW,
since the slice's power now comes from the slice testbench's buffer case (descriptors at
line rate with the write buffer full) rather than from slice 0 in the top's workload. Run
clean-4 reads 0.20% on VDD and 0.25% on VSS at 33.0 mW.

Open points
-----------

- The outer channels hold little logic, because the write data and addresses of ways 0
  and 3 come from the shared S3 logic in the middle. Those wires run about 55 um, and
  were the worst paths before setup repair.
- The late change adds a term at ``close_record``, which synthesis keeps as a net of its
  own; the placed slice of the narrowed reads has +143 ps on the worst path through it.
- Setup at the slow corner is +3.2 ps in run clean-4. The repair after detailed routing
  spends the scan inputs' setup for their hold, and the slice's four worst setup paths at
  that corner start at the four scan inputs (run record "Slice run 31: the mended RTL, and a
  repair after detailed routing").
- The maximum output delay on ``scan_out`` (760 ps, 4,200 ps in shift mode) lies 0.7 ps below
  the share that flat timing of the strip of run clean-4 reads for ``scan_out[3]`` of slice 2
  (4.7 ps in the revised strip), so the slice alone is timed that much kinder for setup on
  that output. It is listed as ``scan_out_setup_budget``. Flat setup meets the path.
- The wider budgets took 34.9 ps of the slice's setup slack at SS (+32.2 ps in run slice-30,
  against +67.1 ps), and the minimums below zero 481 hold buffers.
