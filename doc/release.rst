Releases
========

Release 1.4
-----------

Release 1.4 of Cambrian-FC is commit ``2c8f9ab``. It mends four faults of the RTL of release
1.3, in both revisions. Release 1.3 has them.

- The AXI valids and ``export_valid`` stayed high for two ``clk`` edges into a core reset.
  They are now the engine's registers gated by the core reset synchronizer's output, so they
  fall with ``rst_n`` itself, as AXI4 asks of ARESETn.
- Under sustained overload of one slice, whose eviction FIFO then stays full, the aging
  scanner and a flush issued nothing for as long as the overload lasted. After 16 idle slots
  held back, a scanner or flush operation claims a FIFO place, and a descriptor's eviction
  that would take it is dropped and counted. At line rate a sweep or a flush issues its
  1,024 operations within 52,224 cycles while the top takes one of the slice's records at
  least every two cycles, and within 58,368 cycles with all four slices overloaded, when the top
  takes one of each every eight cycles.
- A core reset cleared the ring answer registers while the ring node could still store them,
  so each answer bit could resolve on its own. The registers have no reset and change only
  when an answer is loaded.
- A core released while ``ring_clk`` had not run took whatever request the ring node had
  powered up with. The core takes ring requests only once the node has been reset.

The sustained workload of the top testbench runs into a full cache, and its write-latency
figures are those of a full cache: a worst of 14 cycles in the base revision and 12 in the
revised one, against 6. Both tops fail that goal alone, listed in ``signoff/pending``. The
slice's flow repairs setup and hold once more after detailed routing (run slice-31), and a
slice case sweeps the update order of every set.

One ``make signoff`` from a clean clone of the release commit rebuilt both revisions, ran the
sign-off of each configuration with ``--release``, the project's own checks on both and
``make handoff`` (run release-1.4, 6,657 s at 8 threads,
``runs/release-1.4-make-signoff.rst``). Its figures equal those of run clean-4, ``make
signoff`` of commit ``08bc1a5`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Sign-off, ``--release``
     - Own checks
   * - base
     - slice
     - SIGNOFF PASS (29 checks)
     - pass: scan shift (4 chains), four-state reset (three cases), flat timing, ``scan_en``
       across the hierarchy, slice port budgets (one listed maximum), targets
   * - base
     - top
     - SIGNOFF FAIL (29 passed): ``goals`` alone, write latency 14 cycles against 6, listed
     - pass: scan shift (24 chains), flat timing, targets
   * - revised
     - slice
     - SIGNOFF PASS (30 checks, the frozen check among them)
     - pass: the ECO targets (15 cells added, none moved or removed, no new flip-flop)
   * - revised
     - top
     - SIGNOFF FAIL (29 passed): ``goals`` alone, write latency 12 cycles against 6, listed
     - pass: scan shift, four-state reset, flat timing, slice port budgets (one listed
       maximum), targets

The hand-off of both revisions finds no port of either level's views kinder than that
level's own timing.

What is open in 1.4
~~~~~~~~~~~~~~~~~~~

- Descriptor to SRAM write: in the full-cache workload the cycles with a late write number
  1.94% to 2.05% of the descriptors over seeds 1 to 8, with a worst of 13 to 15 cycles, where
  15 is the counter's ceiling (listed as ``write_latency`` and as both tops' goal).
- The slice's maximum output delay on ``scan_out`` (760 ps) lies 0.7 ps (revised 4.7 ps)
  below the strip's share in slice 2; flat timing meets the path (listed as
  ``scan_out_setup_budget``).
- The top's views carry 539.3 ps of setup margin on ``rst_n`` and 122.6 ps on the port
  valids at the slow corner, which is pessimism for the chip (the integration notes).

Release 1.3
-----------

Release 1.3 of Cambrian-FC is commit ``6b0120c``. It holds the same two revisions with
the same RTL, testbenches, models and late-change patch as release 1.2, and fixes two faults
of the hierarchy that release 1.2 listed.

One ``make signoff`` from a clean checkout of the release commit rebuilt both revisions, ran the
sign-off of each configuration with ``--release``, the project's own checks on both and ``make
handoff`` (run release-1.3, 7,430 s at 8 threads). Its figures are in the README and in
``runs/release-1.3-make-signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Sign-off, ``--release``
     - Own checks
   * - base
     - slice
     - SIGNOFF PASS (29 checks)
     - pass: scan shift (4 chains), four-state reset, flat timing, ``scan_en`` across the
       hierarchy, slice port budgets (one listed minimum), targets
   * - base
     - top
     - SIGNOFF PASS (30 checks)
     - pass: scan shift (24 chains), flat timing, targets
   * - revised
     - slice
     - SIGNOFF PASS (30 checks, the frozen check among them)
     - pass: the ECO targets (15 cells added, none moved or removed, no new flip-flop)
   * - revised
     - top
     - SIGNOFF FAIL (29 passed): ``goals`` alone, write latency 8 cycles against 6, listed
     - pass: scan shift, four-state reset, flat timing, slice port budgets (one listed
       minimum), targets

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

- Every slice port budget is derived from flat timing of the strip, pin by pin on both
  edges: the largest share outside the slice over the four positions plus 30 ps, and
  minimums below zero from the smallest share. Descriptors went from 480 to 590 ps, controls
  from 448 to 680 ps, evictions from 560 to 660 ps, and the scan ports from 560 to 850 and
  760 ps; in shift the descriptors, reset and scan chains were given more than 4 ns. The own
  checks fail where a strip's share passes a budget (runs slice-30 and top-28).
- The kept net ``close_record`` is held through layout, since placement's buffer removal
  merged it away on the first layout with the new budgets.
- The ECO stage proves every net it takes on its signature, tries each changed endpoint as
  its old logic with one proven term before it copies a cone, and proves its edit and the
  final netlist. The cause of release 1.2's failed attempt (run slice-28) is traced in run
  slice-29, and the check is run in CI on a cone cut out of that failed edit, which it must
  fail. The late change is now 15 cells added, none removed or moved.
- The ECO places a new cell at the median of the cells it drives or is driven by.
- The gap between flat timing of the revised strip and sign-off in release 1.2 (+5.7 against
  +29.0 ps) is traced to the flow's extraction, which gives every net of the slice about 9%
  more capacitance than sign-off's for the same wires (run record "Release 1.2: why the revised
  strip's flat setup read +5.7 ps").

What is open in 1.3
~~~~~~~~~~~~~~~~~~~

- The revised top's workload run writes 3 records late, worst 8 cycles against 6, the
  single-port bound that the base lists (run slice-26).
- The base revision's write bound holds on the sign-off workload but not for every legal
  stream (listed as ``write_latency``).
- The slice's minimum output delay on ``flush_busy`` (-20 ps) lies 5.6 ps above the strip's
  share in slice 2 (-25.6 ps, run top-28), listed as ``flush_busy_hold_budget``; flat hold
  meets the path. The minimum came from release 1.2's strip, and the top laid out again moved
  the share by 21.1 ps.
- The ECO's check proves every endpoint behind its edits, not those that no edit reaches; the
  proof of the final netlist and sign-off's equivalence check cover those.
- The views' margins are pessimism for the chip, and the flow's extraction gives about 9% more
  capacitance than sign-off's (``doc/integration.rst``). Memories have typical views only.
  ``scan_en`` is timed at the shift period only. The ECO uses no spare gate.

Release 1.2
-----------

Release 1.2 of Cambrian-FC is commit ``5372806``. It holds the same two revisions as
release 1.1, with the same RTL, testbenches and models, laid out again in the slice outline
that the frozen netlist gives at 53%.

One ``make signoff`` from a clean checkout of ``5372806`` rebuilt both revisions, ran the
sign-off of each configuration with ``--release``, the project's own checks on both and
``make handoff`` (run release-1.2, 8,050 s at 8 threads). Its figures are in the README and
in ``runs/release-1.2-make-signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Sign-off with the release bars
     - Status
   * - base
     - slice
     - SIGNOFF PASS, 29 checks
     - signed off
   * - base
     - top
     - SIGNOFF PASS, 30 checks
     - signed off
   * - revised
     - slice
     - SIGNOFF PASS, 30 checks
     - signed off
   * - revised
     - top
     - SIGNOFF FAIL, 29 passed, failed ``goals`` alone (listed)
     - not signed off; released from the routed database of the run, open only on the
       write-latency goal

The own checks pass on both revisions, and ``slice_utilization`` is met. The hand-off views
of both revisions pass their comparison with each level's own timing, and ``scan_en``
reaches every SE pin with positive slack at both levels, at every corner and flat across
the hierarchy.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The slice outline is derived from the netlist at RTL freeze: 160.272 x 125.280 um in place
  of 149.040 x 114.480 um, with 41 um of rows above the way macros in place of 30 and a
  middle channel of 60.56 um in place of 49.33 um. The slice holds 53.1% at RTL freeze,
  54.6% placed and 56.2% routed, and ``slice_utilization`` is no longer listed. The strip is
  804.816 x 133.920 um, and sign-off's bump feeds moved with it (run slice-27).
- Flat timing now reports each slice boundary by port group, with the share of the worst path
  outside the slice. It reads the eviction and descriptor budgets short of the new strip's
  paths. A slice laid out with wider budgets (run slice-28) did not take the late change,
  so the released slice keeps them, and the miss is listed.
- ``scan_en`` is timed flat from the top's port to every SE pin of the slices in the
  ``scan_enable`` mode, and the own checks fail on an unreached pin, a negative slack or a
  delivery later than the slice's budget, which is now 7 ns in that mode.
- The top's repair on extracted wires keeps 12 ps of hold in hand in place of 5 ps, after
  sign-off read the line buffer's write data 7.6 ps worse than the router did (run top-25).
- The ECO took the same patch into the new base slice: 13 cells added, 9 removed, none moved.

What is open in 1.2
~~~~~~~~~~~~~~~~~~~

- The revised top's workload run writes 3 records late, worst 8 cycles against 6, the
  single-port bound that the base lists (run slice-26). The layout changes no cycle, and the
  revised top's bench figures equal release 1.1's.
- The base revision's write bound holds on the sign-off workload but not for every legal
  stream (listed as ``write_latency``).
- The slice's descriptor and eviction budgets (480 and 560 ps) are short of the strip's paths
  by up to 39 and 68 ps as flat timing reads them; flat timing meets those paths. The ECO's
  own check passed an edit that sign-off's equivalence check failed (run slice-28).
- The revised strip meets setup in flat timing by +5.7 ps, on the new ``close_record`` cone.
- The views' margins are pessimism for the chip (``doc/integration.rst``). Memories have
  typical views only. ``scan_en`` is timed at the shift period only.

Release 1.1
-----------

Release 1.1 of Cambrian-FC is commit ``181a8f9``. It holds the same two revisions as
release 1.0, with the same RTL, constraints of the flow and layouts, and closes what release
1.0 left open on the revised revision's tests and on the hand-off views.

One ``make signoff`` from a clean checkout of ``181a8f9`` rebuilt both revisions, ran the
sign-off of each configuration with ``--release``, the project's own checks on both and
``make handoff`` (run release-1.1, 6,360 s at 8 threads). Its figures are in the README and
in ``runs/release-1.1-make-signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Sign-off with the release bars
     - Status
   * - base
     - slice
     - SIGNOFF PASS, 29 checks
     - signed off
   * - base
     - top
     - SIGNOFF PASS, 30 checks
     - signed off
   * - revised
     - slice
     - SIGNOFF PASS, 30 checks
     - signed off
   * - revised
     - top
     - SIGNOFF FAIL, 29 passed, failed ``goals`` alone (listed)
     - not signed off; released from the routed database of the run, open only on the
       write-latency goal

The own checks pass on both revisions, with the slice's utilization open and listed. The
hand-off views of both revisions pass their comparison with each level's own timing, and
``scan_en`` reaches every SE pin with positive slack at both levels and every corner.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

No RTL, constraint file of the layout or layout script changed, and both revisions' layouts
come out as in 1.0.

- The revised top's late writes are traced in the reference model (run slice-26). They are
  hits that wait behind writes of the same single-port macro, the bound that the base lists,
  and the late change takes no part. No rule of the revision is changed.
- The saturation runs of both revisions reach their write-buffer overflow wherever the aging
  scanner stands: the fill leaves an idle cycle between descriptors, so no scanner read meets
  a new record. The base fill changed to match the revised one.
- Sign-off has a third mode at each level, ``scan_enable``: the shift constraints with
  ``scan_en`` free, which times it as a changing input to every scan flop and clock gate.
- ``make handoff`` compares every timing view with its level's own timing in a wrapper, at
  every corner and in both modes, and stops on a view that is kinder. Where a raw view was
  kinder, the measured difference is added to that port's arcs. The block gains shift-mode
  views, and the hand-off reports ``scan_en``'s slack to each class of SE pin and sets the
  slice on its views' parasitics beside sign-off's extraction.

After the release, ``bf0d6ac`` lets the top testbench's reset pins fall after time zero,
since from six random starts in 24, outside sign-off's draw, every test stopped at start-up
(``doc/verification.rst``, "Four-state reset"). Sign-off's bench, coverage, mutant and
gate-level checks on that commit pass for both tops on the release's layouts.

What is open in 1.1
~~~~~~~~~~~~~~~~~~~

- The revised top's workload run writes 3 records late, worst 8 cycles against 6. They are
  the single-port bound that the base lists, which the base meets at the sign-off seed only
  by chance (run slice-26). A scheme that moves a waiting entry to a freed way of its set
  was not modelled.
- The base revision's write bound holds on the sign-off workload but not for every legal
  stream (listed as ``write_latency``).
- The slice fills 62.4% of its fixed outline at RTL freeze against 53% (listed as
  ``slice_utilization``).
- The views' margins are pessimism for the chip, up to 39.8 ps at the slice's outputs and
  414 ps at the block's reset pins. Memories have typical views only. ``scan_en`` is timed
  at the shift period only, and the top's delivery of it to the slices is not checked
  against the slices' budget (``doc/integration.rst``).

Release 1.0
-----------

Release 1.0 of Cambrian-FC is commit ``d58b989``. It holds two revisions of the block:

- the base revision, frozen at RTL commit ``239fd23``;
- the revised revision, which adds the late change (a descriptor with FIN or RST closes
  its record) as an ECO on the routed base slice. Its top is the base top finished again
  with the revised slice.

One ``make signoff`` from a clean checkout of ``d58b989`` rebuilt both revisions, ran the
sign-off of each configuration with ``--release``, the project's own checks on both and
``make handoff`` (run release-1, 6,290 s at 8 threads). Its figures are in the README.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Sign-off with the release bars
     - Status
   * - base
     - slice
     - SIGNOFF PASS, 29 checks
     - signed off
   * - base
     - top
     - SIGNOFF PASS, 30 checks
     - signed off
   * - revised
     - slice
     - SIGNOFF PASS, 30 checks
     - signed off
   * - revised
     - top
     - SIGNOFF FAIL, 28 passed, failed ``goals`` and ``gatesim``
     - not signed off; released from the routed database of the run

The own checks (scan shift, four-state reset, flat timing, targets, and for the revised
revision the ECO's targets) pass on both revisions, with the slice's utilization open and
listed. The run record is ``runs/release-1-make-signoff.rst``.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` writes each revision's views under ``build/handoff/base`` and
``build/handoff/revised``: the slice's abstract (LEF, Liberty at slow, typical and fast),
an abstract of the whole block, the block and slice GDS, both final netlists, SPEF of each
level and corner, the SDC of each mode, setup and hold reports by level, mode and corner,
the IR-drop results and a manifest. None of them is committed. The integration notes list
each view, what it rests on and what the chip must supply.

What is open
~~~~~~~~~~~~

- The revised top's workload run writes 3 records late, worst 8 cycles against 6 (listed).
- The revised top's saturation run fails from the second random start: slice 3 never
  overflows its write buffer where the test requires it. The RTL does what the
  specification asks, and the test's fill is mended after the release in ``bdc24db``, on
  which the revised top's sign-off is open only on the listed write-latency goal (see the
  README, "Open items").
- The base revision's write bound holds on the sign-off workload but not for every legal
  stream (listed as ``write_latency``).
- The slice fills 62.4% of its fixed outline at RTL freeze against 53% (listed as
  ``slice_utilization``).
- The hand-off's caveats in the integration notes: typical-only SRAM views, slice views on
  the flow's parasitics, port margins of the block's abstract.

How to rebuild
~~~~~~~~~~~~~~

From a clean checkout of a release's commit (``5372806``, ``181a8f9`` or ``d58b989``), with the tools
that the README names::

    ln -s SCRATCH_FOLDER build
    make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --release"

Every stage runs again only when the content of its inputs changed, so the same command
rebuilds a changed stage and everything after it.
