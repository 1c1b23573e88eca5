Top-level implementation
========================

The top level ``flow_cache`` is a strip of four hardened slices in a row, with the top's
own logic and memories in a region between slices 1 and 2. Its flow runs from synthesis
through placement, clock tree and routing to GDS, with the slices as hard macros. CI places
the top on the abstract and timing views of the placed slice. The full build
(``make signoff``) places it again on those of the routed slice and merges the slice's GDS.

Strip floorplan
---------------

The block sits between the parser row (north) and the memory subsystem (south), so the
descriptors come in over the whole north edge and the AXI4 and export pins gather on the
south edge. From west to east the strip holds:

- a west margin, with rows for the repeaters of the time base and ring inputs;
- slice 0 and slice 1, upright (R0), with a channel between them;
- the top region, with the line buffer, the queue macros and the top's logic;
- slice 2 and slice 3, mirrored (MY), with a channel between them;
- an east margin, with rows for the ring output.

The channels and margins are rows of the top, so the end slices' buses get repeaters and
registers there. The core, and with it the rows, stops one row (0.27 um) short of the north
and south edges, as in the slice, because the end rows' rails, wells and strap vias reach
past their row. Before that inset the routed GDS reached 23 nm past both edges. The slices
then stand a whole number of rows above the core, so their rails meet the top's in phase. In run top-3 the first time base register stands in the channel between
slices 0 and 1 and at the west side of the top region (x 162 to 325 um), which the 500 ps
input budget allows.

Mirroring slices 2 and 3 turns every slice's pin edge (the east edge of the slice's own
frame) toward the top region, so each eviction bus leaves its slice on the side that faces
the queue.

Derivation
~~~~~~~~~~

``flow/floorplan.py strip`` derives the outline from the slice plan and the top's
synthesized netlist. Every origin is snapped so that the slices' pins stay on the top's
tracks: x to 0.432 um (8 sites, 9 M5 tracks) and y to 2.16 um (8 rows, 45 M4 tracks).

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Size (um)
   * - Slice
     - slice plan at 53% utilization of the frozen netlist
     - 160.272 x 125.280
   * - Channel
     - 12 um or less, snapped down
     - 11.664
   * - West and east margins
     - 10 um of rows, snapped up
     - 10.368
   * - North and south margins
     - two row pairs
     - 4.320
   * - Top region
     - (cells with scan twins + macros) / (0.60 x 114.48), kept
     - 119.664
   * - Die
     - sum of the above
     - 804.816 x 133.920

The top region follows from the top's own cell area. Synthesis of the frozen RTL with a
queue of 16 entries gives 6,337 um2 of cells once every flop is counted as its scan twin,
and the line buffer and the three queue macros add 1,862 um2. At 60% utilization (the top's
logic is mostly flops and multiplexers, which place denser than the slice's lookup) the
region needed 119.4 um at the first slice height, and 119.664 um on the grid. The region
keeps that width in the taller strip, where it holds 54.65% (``floorplan.py`` counts 6,330
um2 of cells and 1,862 um2 of macros over 119.664 x 125.28 um), since no report of the top
calls for more: the top meets setup with +42.3 ps and its global route ends 110 edges over
the adjusted capacity, almost all of them on M6 over the slices, where detailed routing
leaves no marker. The
plan had assumed 3,500 um2 of cells and 85 um, and the slices came out 160 um wide against
140, so the die is 804.816 um long (6.0:1) against about 690 um, within the 108,000 um2 of
the sign-off limits (107,781 um2). The strip of the first slice outline was 759.888 x
123.120 um.

Top region
~~~~~~~~~~

- The line buffer (``fakeram7_64x256``, 33.25 x 46.8 um) stands flush with the south edge
  under the middle of the region, mirrored so that its pins face east. That edge lies a row
  below the core, where the macro placer refuses a macro, so the database places it. It sits over the AXI
  pins, which reach the engine on M5 and M7 above the macro (it blocks M1 to M4 only).
- The three queue macros (``fakeregfile_32x46``, 6.08 x 16.8 um) form one column at the
  middle of the rows above the line buffer, 2 um apart, with their pins facing west.
- The ring node needs no fence: timing-driven placement puts its 138 cells against the
  north edge of the region (mean y 114 um of 123 um in run top-3).
- Every macro keeps a halo of 2 um, within which no rows are made.

.. figure:: figures/top_placed.png
   :width: 100%

   The placed strip (run top-27): slices 0 to 3 as blocks, the top region with the queue
   column and the line buffer, and the memory pins under the region.

Pin plan
--------

Every pin is placed by ``flow/scripts/top_pins.tcl``, which finds the ports by query and
fails if a port is left without a place.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Placement
   * - ``descn_valid``, ``descn_data``
     - north
     - M5
     - straight above the slice pin that each feeds, so ports 0 and 1 run west to east and
       ports 2 and 3 (mirrored slices) east to west
   * - ``clk``, ``rst_n``
     - north
     - M5
     - middle of the top region
   * - AXI4 and export (889 pins)
     - south
     - M5 and M7
     - centred under the top region at 0.096 um, alternating layers; export, AW, W, B,
       AR, R from west to east
   * - ``scan_in``, ``scan_out`` of slice n
     - south
     - M5
     - just beyond the slice's pin edge
   * - ``scan_in``, ``scan_out`` 16 to 22
     - south
     - M5
     - west of the memory pins
   * - ``time_base``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - west
     - M4
     - upper half
   * - ``scan_en``, ``test_mode``, chain 23
     - west
     - M4
     - below the middle
   * - ``ring_out_*``
     - east
     - M4
     - middle

We take the parser row to be mirrored about the middle in the same way as the strip, so
the descriptor order follows the slices. A parser order that runs west to east for every
port would make each descriptor bus of slices 2 and 3 cross over itself in the 4.3 um north
margin.

The plan put every test pin on the west edge. In functional mode the scan ports keep a
budget of 560 ps, and a wire from the west edge to slice 3 (about 620 um, three slice widths
of it over macros, where no repeater can stand) missed by 406 ps in run top-1. The scan
ports of the slices and of the top's clk chains were therefore moved next to their
chains. ``scan_en`` and ``test_mode`` are held by case analysis in both modes, and chain 23
shifts on the 10 ns ring clock, so those stay west.

The stitch ends each of the top's chains on the flop nearest its ``scan_out`` pin, and
``top_stitch.tcl`` then gives every one of the top's scan outputs a ``BUFx4`` of its own at
the pin, kept from the repairs. The ports are buffered at global placement, before the
stitch, and without these buffers five chains that ended on AXI or export data flops met
the logic behind those flops at the port with no buffer between (run top-22).

Constraints
-----------

``constraints/flow_cache/func.sdc`` and ``shift.sdc`` are in ps and fF. Both set the
uncertainty (30 ps setup, 8 ps hold), 5% early and late derates on cells and nets, and 10%
on the line buffer and the queue macros, which have a typical view only. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. Port delays count from the
mean clock arrival at the registers (``at_mean_arrival``). The flow holds ``scan_en`` low as
sign-off's functional mode does: left free, its 560 ps budget puts about 10,000 scan
enables on timed paths that no enable tree meets (run top-4).

.. list-table::
   :header-rows: 1

   * - Item
     - Functional (``func``)
     - Scan shift (``shift``)
   * - ``clk``
     - 1119.9 ps
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1
   * - Descriptors in
     - 450 ps
     - 4 ns
   * - AXI4 and export, both ways
     - 560 ps
     - 4 ns
   * - Time base in
     - 500 ps
     - 4 ns
   * - Ring in and out (``ring_clk``)
     - 4 ns
     - 4 ns
   * - Scan in and out
     - 560 ps (chain 23 on ``ring_clk``)
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, bounded to one period of their clock
     - 4 ns, as test inputs
   * - ``clk`` to ``ring_clk`` and back
     - bounded to 1119.9 ps
     - bounded to 10 ns

Exceptions
~~~~~~~~~~

The two clocks are asynchronous. Paths between them run through the ring handshake, whose
request and acknowledge pass two-flop synchronizers and whose data is held stable while
they are high. They are bounded by ``set_max_delay -ignore_clock_latency`` to one ``clk``
period, with ``set_false_path -hold``, so that a crossing can't grow without limit. The
reset pins assert asynchronously and release through ``reset_sync``, so their paths carry
the same kind of bound in functional mode. In shift, ``test_mode`` hands both pins straight
to the logic, and they are timed as ordinary inputs.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/flow_cache.toml`` names both modes, the line buffer and queue macros with their
models in ``tb/macros/``, the slice's way macro, and the slice as a hardened block with its
GDS, its abstract LEF and its slow, typical and fast views. These are the placed slice's by
default, as CI places the top on them, and the routed slice's in the full build
(``-D slice_views=build/flow_cache/slice_views``). Scan is listed under
``[[inserted]]`` with ``scan_en`` held low. The crossings list the resets (functional mode
only, with an entry of their own for shift), the synchronized request, acknowledge and
core state of the ring handshake, and the data held behind them. One more entry covers
``rst_n`` at the slices' reset pins. Their reset is the register ``core_reset_stage1_n``, but
synthesis maps the test bypass in front of it as an OA222 with a redundant factor
``(rst_n | stage1)``, through which ``rst_n`` reaches the pins by structure alone.

Clock tree
----------

``make top-cts`` builds the tree on the placed strip with a skew bound of 30 ps and a bound
of 45 ps on the slew at the registers (``TOP_CTS_ARGS`` in ``tools/flow.mk``). Left without a
skew bound, the builder spends skew on setup slack, and the port registers drift from the
mean arrival that the port budgets count from. The builder aims at 4/5 of the slew bound at
the slow corner, which keeps the registers under sign-off's 60 ps at the typical corner once
the wires are extracted. A bound of 45 ps rather than 60 ps also gave a shallower tree, with
the top's registers at 548 to 582 ps at the slow corner against 607 to 650 ps (runs top-20
and top-21, on one placement).

- The line buffer and the three queue macros are taken off the clock net for the build
  (``top_cts_detach.tcl``). Left on it, the builder would give them a tree of their own,
  which arrives well ahead of the registers that feed them. After the build each memory gets
  a ``BUFx12f`` of its own for its clock pins, fed from the net ahead of the buffer of the
  nearest register leaf, so that the memory takes the clock about when that leaf's registers
  do (``top_cts.tcl``). A memory clock pin loads as much as 50 register clock pins, and hung
  straight on a leaf it slowed that leaf's registers to 99.5 ps of clock slew at the typical
  corner (run top-14). The leaf is found through buffers and an even number of inverters,
  never through a clock gate.
- The builder lines up each slice's latest inner clock sink, as the slice's timing view gives
  it, with the top's registers, but the slice's registers take the clock well before that
  sink. ``top_cts.tcl`` therefore reads the mean arrival at the slice's registers from the
  slice's sign-off report (``SLICE_SIGNOFF_REPORT``, 366.5 ps after the pin at the slow corner
  for run slice-23), takes the mean arrival at the top's registers, and puts ``BUFx2`` cells
  in front of each slice's clock pin until the two means differ by 8 ps at most. The
  estimates after the tree read the top's deep tree later than the extracted wires do, more
  so than the slices' short feeds, so the slices are aimed 10 ps early
  (``TOP_SLICE_CLOCK_LEAD``). The delay cells are kept from the repairs.
- After the tree the functional constraints are read again with ``clock_tree_built`` set, so
  that the port delays count from the registers' mean arrival, and setup and hold are
  repaired with both corners loaded: setup at the slow corner, hold at the fast one.
- Before any repair the top's 24 chains are put in order of their clock leaves
  (``scan_order.tcl``, as in the slice). Stitched by place, 8,285 of the chains' stages
  crossed from one leaf to another and 4,034 of them were padded for hold; in order of
  leaves 1,225 stages cross, and the buffers on SI pins fell from 6,668 to 802.
- Shift-mode hold is repaired in a session of its own (``top_shift_hold.tcl``) so that the
  functional constraints that the later stages read stay as they are. ``scan_en`` is
  released rather than held at 1, since the timer passes no clock edge through a clock gate
  whose test enable is held high. The first pass runs ``clk`` at its functional period
  (``shift_period`` in ``shift.sdc``), so that no padding costs a functional path its
  setup. The ports' 4 ns shift budgets don't fit that period, so a second pass at 10 ns pads
  what is left, mainly the reset pins, which ``test_mode`` hands straight to the registers.
  The cells that it adds are kept from the later repairs, which run in functional mode
  alone and would otherwise take the padding on ``rst_n`` out again.

In flat timing of the final netlists and parasitics of run top-24 (``make flat-timing``) the
top's registers take the clock at 502.9 to 543.8 ps at the slow corner, and the slices'
registers 17.9 ps before the top's mean at the slow corner and 5.0 ps before it at the fast
corner, against the 30 ps that the project's targets allow. Sign-off reads 39.8 ps of clock
skew on run top-24, and 26.1 ps of clock slew at the typical corner. In run clean-4 the top's
registers take the clock at 540.8 to 577.9 ps at the slow corner, each slice's mean lies
within 20.7 ps of the top's at the slow corner and 16.4 ps at the fast one, and sign-off
reads 29.8 ps of clock skew.

Power grid
----------

The grid is built at the floorplan by ``flow/scripts/top_pdn.tcl``. Power comes in from
bumps on M9 and goes down through M8 to the top's own straps and to the slices' M5 straps,
which are the slices' supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, spacing, pitch (um)
     - Where
   * - M1, M2
     - rails along the rows
     - 0.018, pitch 0.54
     - the top's rows (margins, channels, top region)
   * - M5
     - straps
     - 0.12, 0.072, 5.4
     - the top's rows
   * - M6
     - straps
     - 0.288, 0.096, 5.4
     - whole strip, crossing the slices' M5 straps; one pair on the slices' middle row
   * - M7
     - straps
     - 0.544, 0.072, 5.4
     - whole strip
   * - M8
     - straps, supply pins
     - 2.0, 1.0, 6.0
     - whole strip; one pair on the slices' middle row
   * - M9
     - straps, supply pins
     - 2.6, 1.0, 7.2
     - whole strip, on the bump columns
   * - M5, M7 over the queue macros
     - straps of a macro grid
     - M5 0.312, 0.072, 0.96; M7 0.544, 0.072, 2.56
     - the column of queue macros

- A slice joins the grid where the top's M6 straps cross its M5 straps (a macro grid with
  only ``add_pdn_connect``). The memories' supply pins are M4 bars, crossed by the M5
  straps of a macro grid with a 2 um halo.
- The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing, so
  those connections get ``-cut_pitch`` 0.078 and 0.114.
- M8 straps of 2.0 um and M9 straps of 2.6 um (widened from 2.0 for the drop on VSS) need
  1.0 um between a VDD and a VSS strap (the LEF's spacing for wide metal over a long run). With 0.4 um the first routed
  run had 41 spacing markers on them.
- After the pins are moved off the M5 straps, ``top_pdn_pins.tcl`` builds the grid again, so
  that the via stacks under the moved pins' rows come back (30 stacks on the edge rows).
- The M5 straps reach the north and south edges, where 1,300 of the pins stand on M5. A pin
  closer to a strap than 0.072 um moves to the nearest free track beyond it
  (``top_pdn_pins.tcl``, after the grid is built): 30 pins, each by a few tracks.
- The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis, so
  the final report sets them to the extraction rules' 8.4 and 8.9 mohm per square
  (``top_final.tcl``).

Sign-off feeds the grid at bumps rather than over every M9 strap, since a grid fed
everywhere shows almost no drop. The bumps are 16 um pads in two rows, at a quarter and three
quarters of the die's height (y 33.48 and 100.44 um), each rail every 43.2 um along a row and
staggered between the rows, and each bump feeds the M9 strap of its rail under it at three
points 6 um apart (``[power]`` in ``signoff/flow_cache.toml``, written by
``scripts/power_sources.py`` from the strip plan). The macros count 3 mW for the line buffer and 1 mW for each
queue macro, from the locked limits, and each slice its own sign-off run's power. The
top's share of the drop is 1.5% per rail, of 2.5% in all.

Sign-off read 7.17% on VDD and 11.07% on VSS on the layout of run top-14, with the grid of
1.6 um M8 and M9 straps every 21.6 um and M6 and M7 every 10.8 and 21.6 um. Each M9 strap
then had one bump, which fed up to 90 um of it, the slices' M5 straps met the nearest M6
strap 5.3 um from their middle, and one queue macro had a single VSS crossing because its
M6 strap landed on the macro's edge without a via. The denser grid above was judged with
the flow's drop analysis given sign-off's layer resistances, the bump points and run
top-14's workload power, which reproduces sign-off's 7.17% and 11.06% on the old grid: it
reads 1.21% and 1.28% on the layout of top-14 and 1.20% and 1.16% on the placement of
run top-17. It takes about 16% of the M6 tracks and 25% of M7, against 8% and 6% before,
and M7 over the queue column. Sign-off's own figure is in the run table.

Routing and GDS
---------------

``make top-route`` routes signals on M2 to M7 and clocks on M4 to M7. The slices are
obstructed on M1 to M5 by their abstract, so every wire over a slice runs on M6 (horizontal)
or M7 (vertical), and the eviction buses of the end slices cross slices 1 and 2 on M6.

- Global routing keeps 15% of every layer in reserve (``top_global_route.tcl``) against the
  platform's 25%. With 25% the routes along the line buffer's east and west edges, where the
  AXI pins under it leave the macro, stood 168 tracks over the adjusted capacity, with free
  tracks on every edge (run top-8), and 41 with 15% (run top-9). Placement still plans with the platform's reserve.
- The router's repair also buffers nets against switching neighbours, over and into the
  slices too, which no limit of the project asks for. In the first routed run that put
  7,031 buffers into the channels and left 13,886 tracks of overflow, so it is turned off
  (``tools/noise_cures.tcl``).
- After detailed routing the markers that the router leaves are mended, and setup and hold
  are repaired once more on extracted wires at both corners (``tools/finish_route.tcl``).
  The repairs before routing go by estimates, which read the top's tree 34 to 46 ps later
  than the extracted wires do (runs top-14 and top-20).
- Global routing repairs setup only. Its estimates put the top's deep clock branches about
  40 ps late at the fast corner and the slices' short clock feeds only 8 to 16 ps late, so a
  hold repair there padded the slices' eviction outputs into the eviction buffers with 4,077
  buffers, of which the extracted wires needed almost none (479 endpoints under zero on the
  estimates, 2 once extracted, worst +3.3 ps). Hold is left to the repair after the tree and
  to the one on extracted wires, and the hold buffers of the top fell from 6,583 to 3,339.
- The repair on extracted wires keeps a slew margin of 5%, because six scan enable pins
  ended 0.6 ps over the 320 ps limit once extracted (run top-22). The margin stands in this
  repair alone. With it in every repair (run top-23) a gated clock branch of the AXI write
  data came 61 ps after the mean, and whether the margin caused that was not settled.
- Antenna repair runs after global and after detailed routing. The ASAP7 technology LEF has
  no antenna rules, so it finds nothing to do.
- Fill cells take every free site of the rows after routing.

The slice's abstract for the full build is written by ``make top-slice-views`` from the
slice's final database, with the slice's own shapes kept within 1 um of its edges and the
inside closed. An abstract that obstructs M1 to M5 over the whole slice covers the edge pins
too, so the router had to land a via from M6 on every descriptor pin, and left shorts
between neighbours (``runs/top-9-slice-pin-access.rst``). The slice's timing views are
copied beside it unchanged.

In run top-24 global routing ended 91 tracks over the adjusted capacity, and detailed
routing left no marker. The repairs after global and detailed routing read the constraints
afresh, as sign-off does (``top_global_route.tcl``, ``top_detail_route.tcl``), so that the
port delays follow the mean arrival of the routed tree rather than that of the tree before
routing.

``make top-final`` writes the final database, DEF, netlist and SPEF, and streams the GDS with
the slice's GDS (``SLICE_GDS``) merged in. The final report also runs the flow's own drop
analysis with M8 and M9 given their resistance. A tie net that kept the name of a scan
output after stitching is renamed there, because a netlist would read it as the port's own
net with two drivers.

.. figure:: figures/top_routed.png
   :width: 100%

   The routed strip (run clean-4): slices 0 to 3 with the top's wires on M3, M6 and M7 over
   and between them, M1, M2, M4, M5 and the supply hidden. The buses of the end slices
   cross slices 1 and 2 on M6, and the AXI and export wires gather under the top region.
   ``figures/top_routed_detail.png`` shows every signal layer above M1 of run clean-4 at
   four times the detail.

Sign-off
--------

``signoff run signoff/flow_cache.toml`` judges the top on its final DEF and GDS, with the
slices as hardened blocks: their RTL in the bench, their GDS merged, and their Liberty
views in the timing. The levels check needs the slice's own whole run on the same GDS and
RTL, which is found at ``slice_report`` (``build/signoff/flow_slice/report.json`` under
``make signoff``). A whole run at the top takes a patience of 2, and only one whole run may
stand on the machine at a time, so ``SIGNOFF_RUN`` can be given a lock.

``make signoff`` runs, in this order, and stops at the first step that fails, naming it
and the time taken:

#. ``slice-final`` and ``slice-abstract``: the slice from its RTL to GDS and its routed
   views;
#. ``signoff-slice``: the slice's whole sign-off run;
#. ``top-slice-views``: the slice's abstract for the top and copies of its views;
#. ``top-signoff-build``: ``top-place``, ``top-final`` and ``top-routed-picture`` on those
   views;
#. ``signoff-top``: the top's whole sign-off run into ``build/signoff_top``;
#. ``own-checks``: the project's own checks (``tests/checks.mk``).

Each stage of the top after placement starts from the database that the stage before saved
and runs again only when the content of its inputs changed (content stamps in
``build/flow_cache/stamps``), and every stage writes a report of both modes at both corners
(``top_stage_report.tcl``, ``STAGE_func.txt`` and ``STAGE_shift.txt`` in the flow's
reports). From routing on the report times the extracted wires, which it writes to a SPEF
file and reads back for each corner, since the timer sees an extraction in no other way.
Up to run top-13 it timed bare pins, and reported setup and hold misses that sign-off did
not find.

``make flat-timing`` times the final netlists and parasitics of the top and the four slices
as one design, and ``scripts/check_targets.py --only flat,clocks`` holds it to the project's
targets, among them the slices' registers within 30 ps of the top's mean arrival.

The whole run on run top-24, with the routed views and the sign-off report of run
slice-23 and ``--record``, passed 28 checks, drc and lvs among them, and failed only
``levels``, because the slice's report had been made before the port reset change of commit
``b3d1a47``. The slice's whole run was then made again on that RTL (SIGNOFF PASS), and
``levels`` alone passed against it; a second whole run of the top was not made. Before the
whole run, single checks on the layouts that led there passed slack and clocks (run
top-21), crossings and the static drop (run top-22) and electrical (run top-23). Misses that are known and
accepted for now stand in ``signoff/pending``, each with its reason. ``make signoff`` has not
yet run from a clean checkout.

Continuous integration
----------------------

``.ci/run`` installs what it uses, gives the run an empty home, and calls ``make ci``. It
runs the function checks and the layout chain side by side, and fails if either fails.
The function checks are the slice's and the top's sign-off configurations, limited to the
lock, the design, the testbench, coverage and mutants. The steps of the layout chain run in
this order and stop at the first failure:

#. The slice's flow through placement (``make slice-place``), at 5 threads. It ends with
   ``flow/scripts/check_placed.tcl`` on the placed slice, which fails on an unconstrained
   endpoint, a constraint that matches nothing, an illegal macro, a supply pin on no supply
   net, or a macro supply pin that no grid shape reaches.
#. The equivalence check of the placed slice's netlist against its RTL
   (``make equivalence-slice``), with ``scan_en`` held low and the scan outputs taken off
   both sides.
#. The slice's timing views, then the top's flow through placement (``make top-place``),
   which ends with the same kind of checks at the top level: ``check_placed.tcl``, and
   ``scripts/check_floorplan.py --level top`` (slice order and orientation, channels of
   12 um at most, pin sides, descriptor pins within their slice's span, M7 at most, eight
   chains).
#. The equivalence check of the placed top against its RTL (``make equivalence-top``), with
   the slices as black boxes and the control rule off, since the top has two clocks.
#. ``signoff run --early`` on the placed DEF of each level.
#. ``scripts/check_floorplan.py`` on the placed slice (``make floorplan-check``):
   utilization 53% within 3 points, keep-outs around the macros, pin sides, macro
   orientation and position, the routing layers (M5 at most), every flop a scan flop on one
   of the four chains.

The tolerance of 3 points on the slice's utilization covers the buffers and resizing that
placement adds to the synthesized netlist, from which the outline is sized (53.4% to 53.7%
so far).

Each check that the project wrote was seen to fail on a bad input:

- ``check_placed.tcl``, on a placed test block with one macro: an SDC with an output delay
  on a port that doesn't exist, an SDC without output delays (256 unconstrained
  endpoints), the macro moved out of the core, and a DEF with the ground net's connections
  removed. Each ended with exit 1 and the expected fault line.
- ``check_floorplan.py``, on the placed slice before its chains were stitched: 291 scan
  flops on no chain and the four ``scan_out`` ports without a scan flop behind them; on the
  placed slice with one way macro lifted by 5 um and flipped (FS), and ``MAX_ROUTING_LAYER``
  set to M6 in a copy of the settings: orientation, flush edge, keep-out (259 cells inside
  it) and routing layer; and on the test block, utilization, pin sides and straps on M6.
- The equivalence check, on a slice netlist from an older RTL: exit 2 (no answer after
  969 s), and on the placed top with one AND2 of its netlist turned into an OR2: exit 1.
  Either fails the step.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Note
   * - top-1
     - placement
     - -446.8
     - -6,129
     - +22.2
     - 42,859
     - 7,588
     - scan ports on the west edge, no setup repair
   * - top-2
     - placement
     - +107.2
     - 0
     - +21.8
     - 41,920
     - 7,047
     - scan ports beside their chains, setup repair after placement
   * - top-3
     - placement
     - +51.9
     - 0
     - +21.0
     - 37,994
     - 6,316
     - queue of 16 entries, slice abstract of 149.0 x 114.5 um
   * - top-4
     - placement
     - -154.1
     - -308,502
     - +17.2
     - 38,464
     - 7,327
     - trial with ``scan_en`` free in the flow
   * - top-5
     - placement
     - +48.2
     - 0
     - +18.1
     - 37,679
     - 6,297
     - ``scan_en`` held again, slice of 4,668 scan flops
   * - top-6
     - global route
     - -24.9
     - -66
     - +10.0
     - 
     - 
     - stopped: 7,031 buffers against crosstalk, 13,886 tracks over
   * - top-7
     - routing
     - -21.6
     - -45
     - +10.0
     - 
     - 
     - 70 markers, from strap spacing and pins on straps
   * - top-9
     - routing
     - -55.1
     - -377
     - +8.0
     - 
     - 
     - 2 shorts at slice descriptor pins, extraction refused
   * - top-11
     - GDS
     - -36.7
     - -175
     - -40.2
     - 50,001
     - 7,396
     - routed slice views, first full pass
   * - top-12
     - GDS
     - +16.6
     - 0
     - -28.3
     - 47,469
     - 7,182
     - queue macros on their own M5 straps
   * - top-13
     - GDS
     - -73.9
     - -455
     - -22.8
     - 47,596
     - 7,174
     - constraints read afresh after routing

Placement figures are at the slow corner with ideal clocks and placement parasitics, so
they are estimates, and the slices are timed by the Liberty views of the placed slice. From
run top-6 on, WNS and TNS are the flow's stage report at the slow corner on the built tree,
and hold is the worst of both corners. Runs top-11 to top-13 take the routed slice's views.
Their final figures came from a stage report that timed bare pins: sign-off read the layout
of run top-13 at +11.8 ps of setup and +9.9 ps of hold. Cells and area count the top's own
standard cells without taps and fill, hold buffers included. Run top-5 came from
``make top-place``. Its worst paths are the 32-bit counters in ``u_registers``, where a dropped
record's byte count is added into ``DROPPED_BYTES`` of slice 3 (+48.2 ps) and the carry
runs into ``EVICT_CAPACITY`` of slice 2 (+50.0 ps), then the line address adder from
``TABLE_BASE`` into ``u_engine.head_address_stage`` (+65.7 ps). At the slices' pins the
worst slacks are +205 ps on the descriptor inputs, whose die pins stand straight above
them, and +217 ps on ``evict_ready`` of slice 3, the far end of the strip. ``runs/runs.csv`` holds
every run. ``runs/top-1-scan-ports.rst`` records the scan port change and
``runs/top-4-scan-enable.rst`` why the scan enable stays held in the flow.

A complete CI run on the tree of 23:53, with the steps then in one row and without
coverage and mutants, took 13 min 7 s at 5 threads in a clean copy and passed every step:
both testbenches (72 s and 86 s), the slice's placement and its checks, both equivalence
checks (each under a minute), the slice's views, the top's placement and its checks, and
both early sign-off runs, which ended SIGNOFF PARTIAL with their placement,
constraint and exception checks passed (190 s for the slice, 173 s for the top).

Routed runs
~~~~~~~~~~~

From run top-14 on, the stage report times extracted wires, and the runs that decided the
final layout are judged three ways: by sign-off's slack check (``--only`` runs, setup at the
slow corner and hold at the worst corner), by flat timing of the final netlists (setup at
the slow corner, hold at the fast one), and by the slices' registers against the top's mean
arrival in flat timing (negative where the slices are early). Runs top-14 to top-16 keep the
netlist and placement of run top-13. Runs top-20 on have the new drain rule and the ring
reset registers, and run top-22 on the engine's port reset from a register.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup / hold (ps)
     - Flat setup / hold (ps)
     - Slices, slow / fast (ps)
     - Cells
     - Cell area (um2)
     - Note
   * - top-14
     - +33.0 / +8.6
     - +9.6 / +6.6
     - +5.4 / +4.5
     - 46,130
     - 7,064
     - slice clock pins delayed, stage report on extracted wires, static drop 7.17% on VDD
       and 11.07% on VSS on the old grid
   * - top-15
     - +8.5 / +10.2
     - +9.7 / +9.3
     - +3.4 / +3.5
     - 46,794
     - 7,101
     - a clock buffer for each memory, clock slew 60.7 ps at the typical corner
   * - top-16
     - +56.3 / +8.9
     - +48.1 / +9.3
     - +8.8 / +5.0
     - 47,669
     - 7,211
     - tree bound to 60 ps of register clock slew, clock slew 40.6 ps
   * - top-20
     - +25.5 / +10.1
     - +30.5 / +9.0
     - -25.2 / -11.1
     - 53,604
     - 7,920
     - new RTL and denser grid, static drop 1.85% on VDD and 1.44% on VSS
   * - top-21
     - +15.8 / +10.3
     - +1.3 / +8.7
     - -20.8 / -12.1
     - 52,239
     - 7,814
     - placement of top-20, tree bound to 45 ps, slices aimed 10 ps early
   * - top-22
     - not run
     - +43.8 / +9.5
     - -17.3 / -3.8
     - 52,636
     - 7,836
     - engine port reset from a register, views of slice-23, queue M7 straps, static drop
       1.22% on VDD and 1.37% on VSS, crossings pass
   * - top-24
     - +53.7 / +10.3
     - +43.8 / +9.5
     - -17.9 / -5.0
     - 53,398
     - 7,843
     - buffers at the top's scan outputs, slew margin on routed wires, static drop 1.22% on
       VDD and 1.38% on VSS
   * - top-25
     - +47.9 / -1.2
     - +28.4 / +3.5
     - -12.5 / -2.2
     - 42,714
     - 7,206
     - strip of the derived slice outline (804.8 x 133.9 um), hold repair on extracted
       wires with 5 ps in hand; static drop 1.14% on VDD and 1.05% on VSS
   * - top-26
     - +84.3 / +14.2
     - +71.6 / +11.6
     - +4.7 / -7.2
     - 44,587
     - 7,104
     - on the slice of run slice-28 (not released), 12 ps of hold in hand
   * - top-27
     - +42.3 / +14.7
     - +28.4 / +10.7
     - -12.5 / -2.2
     - 44,013
     - 7,279
     - released: on the slice of run slice-27, 12 ps of hold in hand
   * - clean-4
     - +54.7 / +14.1
     - +44.7 / +14.3
     - +20.7 / +16.4
     - 44,107
     - 7,097
     - current: RTL of ``08bc1a5``, on the slice of the same run, static drop 1.16% on VDD
       and 1.04% on VSS

The final stage report of run top-24 reads +49 ps of setup and +10 ps of hold, with no pin
over its limits.

Run clean-3 is the top of the second RTL freeze, built on the slices of the narrowed reads
by the clean ``make signoff`` of commit ``8535114``, with the chains in order of their clock
leaves, no hold repair on the global routes' estimates and M9 straps 2.6 um wide.

Placed cells by the step that made them, in its final DEF (``scripts/cell_overhead.py``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share of placed
   * - logic from synthesis (of 33,968 synthesized)
     - 32,489
     - 64.9%
   * - taps and end caps
     - 6,124
     - 12.2%
   * - setup repair
     - 6,007
     - 12.0%
   * - hold repair
     - 2,522
     - 5.0%
   * - port buffers
     - 1,328
     - 2.7%
   * - clock tree, with the memories' buffers and the slices' clock delay cells
     - 1,285
     - 2.6%
   * - slew, capacitance and length repair
     - 293
     - 0.6%
   * - placed without fill
     - 50,048
     - 100%

Hold repair was the largest added class before (12,127 buffers in a build of the first
freeze's RTL at this flow), mostly on scan stitching between clock leaves and on slice
outputs padded on the global routes' estimates. Both causes are removed, and the remaining
hold buffers end on flop D pins (1,420 chains, the AXI read inputs among them,
whose minimum budget of 0 is the specification's), SI pins (517) and other logic (467).
Setup repair is now the largest added class; synthesis leaves the buffer trees of 136 nets
that each load up to 64 register pins to layout (its note FLOW-045), and the repairs build
them. The taps are inherent to the kit's rows.

Its whole sign-off within the release run (run release-1, ``--release``) ends SIGNOFF PASS
with 30 checks, levels and goals among them: setup +47.5 ps at the slow corner, hold +13.3 ps
at the fast corner and +34.0 ps at the slow one, shift setup +4,348 ps, clock skew 34.0 ps,
port skew 14.5 ps, static drop 1.14%, 165.5 mW, 44,318 placed cells without taps and fill,
no DRC violation beyond the stock markers and no router marker. The run before the core's
inset (clean-3) read +36.6 ps and +10.8 ps, with 43,924 placed cells. Flat timing of the
final netlists reads +28.1 ps of setup and +10.6 ps of hold.

Run top-27 is the top of release 1.2, on the slice of the derived outline. Its sign-off
with ``--record`` ends SIGNOFF PASS with 29 checks: setup +42.3 ps at the slow corner, hold
+14.7 ps at the fast corner and +26.3 ps at the slow one, shift setup +4,524 ps, clock skew
40.8 ps, port skew 21.7 ps, static drop 1.14% on VDD and 1.05% on VSS, 162.9 mW, 44,013
placed cells without taps and fill. Flat timing of the final netlists reads +28.4 ps of
setup and +10.7 ps of hold (run record ``runs/top-27-release-strip.rst``).

Run clean-4 is the current top, on the RTL of commit ``08bc1a5`` and the slice of the same
run, built by one ``make signoff`` of that commit from a clean checkout. Its sign-off with
``--record`` passes 28 checks and ends SIGNOFF OPEN on the goals alone, where the write
latency stays listed in ``signoff/pending``: setup +54.7 ps at the slow corner, hold +14.1 ps
at the fast corner and +33.6 ps at the slow one, shift setup +1,492 ps, clock skew 29.8 ps,
port skew 19.3 ps, static drop 1.16% on VDD and 1.04% on VSS, 164.3 mW, 44,107 placed cells
without taps and fill, no DRC violation beyond the stock markers and no router marker. In
shift mode ``test_mode`` bypasses the core reset synchronizer, whose output gates the
port valids, so ``rst_n`` reaches ``axi_awvalid`` through logic alone, and that path is the
worst of shift mode in the hand-off's timing. Flat timing of the final netlists reads
+44.7 ps of setup and +14.3 ps of hold.

