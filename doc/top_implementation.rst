Top-level implementation
========================

The top level ``flow_cache`` is a strip of four hardened slices in a row, with the top's
own logic and memories in a region between slices 1 and 2. Its flow runs from synthesis
through placement, with the slices placed as hard macros from the abstract and the timing
views of the placed slice.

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
registers there. In run top-3 the first time base register stands in the channel between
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
     - slice plan at 53% utilization
     - 149.040 x 114.480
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
     - (cells with scan twins + macros) / (0.60 x 114.48)
     - 114.048
   * - Die
     - sum of the above
     - 754.272 x 123.120

The top region follows from the top's own cell area. Synthesis of the RTL with a queue of
16 entries gives 5,944 um2 of cells once every flop is counted as its scan twin, and the
line buffer and the three queue macros add 1,862 um2. At 60% utilization (the top's logic
is mostly flops and multiplexers, which place denser than the slice's lookup) the region
needs 113.7 um, and 114.0 um on the grid. The plan had assumed 3,500 um2 of cells and
85 um, and the slices came out 149 um wide against 140, so the die grew from about 690 um
to 754 um (6.1:1).

Top region
~~~~~~~~~~

- The line buffer (``fakeram7_64x256``, 33.25 x 46.8 um) stands flush with the south edge
  under the middle of the region, mirrored so that its pins face east. It sits over the AXI
  pins, which reach the engine on M5 and M7 above the macro (it blocks M1 to M4 only).
- The three queue macros (``fakeregfile_32x46``, 6.08 x 16.8 um) form one column at the
  middle of the rows above the line buffer, 2 um apart, with their pins facing west.
- The ring node needs no fence: timing-driven placement puts its 138 cells against the
  north edge of the region (mean y 114 um of 123 um in run top-3).
- Every macro keeps a halo of 2 um, within which no rows are made.

.. figure:: figures/top_placed.png
   :width: 100%

   The placed strip (run top-5): slices 0 to 3 as blocks, the top region with the queue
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
models in ``tb/macros/``, the slice's way macro, and the slice as a hardened block with the
abstract LEF and the slow, typical and fast views of the placed slice. Scan is listed under
``[[inserted]]`` with ``scan_en`` held low. The crossings list the resets (functional mode
only, with an entry of their own for shift), the synchronized request, acknowledge and
core state of the ring handshake, and the data held behind them.

Continuous integration
----------------------

``.ci/run`` installs what it uses, gives the run an empty home, and calls ``make ci``. The
steps run in this order and stop at the first failure:

#. The slice's and the top's sign-off configurations, limited to the lock, the design and
   the testbench.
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

All figures are at the slow corner with ideal clocks and placement parasitics, so they
are estimates, and the slices are timed by the Liberty views of the placed slice. Cells
and area count the top's own standard cells without taps. Run top-5 came from
``make top-place``. Its worst paths are the 32-bit counters in ``u_registers``, where a dropped
record's byte count is added into ``DROPPED_BYTES`` of slice 3 (+48.2 ps) and the carry
runs into ``EVICT_CAPACITY`` of slice 2 (+50.0 ps), then the line address adder from
``TABLE_BASE`` into ``u_engine.head_address_stage`` (+65.7 ps). At the slices' pins the
worst slacks are +205 ps on the descriptor inputs, whose die pins stand straight above
them, and +217 ps on ``evict_ready`` of slice 3, the far end of the strip. ``runs/runs.csv`` holds
every run. ``runs/top-1-scan-ports.rst`` records the scan port change and
``runs/top-4-scan-enable.rst`` why the scan enable stays held in the flow.

A complete CI run on the tree of 23:53 took 13 min 7 s at 5 threads in a clean copy and
passed every step: both testbenches (72 s and 86 s), the slice's placement and its checks,
both equivalence checks (each under a minute), the slice's views, the top's placement and
its checks, and both early sign-off runs, which ended SIGNOFF PARTIAL with their placement,
constraint and exception checks passed (190 s for the slice, 173 s for the top).
