Release 1.0
===========

Release 1.0 of Cambrian-FC is commit ``d58b989``. It holds two revisions of the block:

- the base revision, frozen at RTL commit ``239fd23``;
- the revised revision, which adds the late change (a descriptor with FIN or RST closes
  its record) as an ECO on the routed base slice. Its top is the base top finished again
  with the revised slice.

One ``make signoff`` from a clean checkout of ``d58b989`` rebuilt both revisions, ran the
sign-off of each configuration with ``--release``, the project's own checks on both and
``make handoff`` (run release-1, 6,290 s at 8 threads). Its figures are in the README.

Verdicts
--------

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
-----------------

``make handoff`` writes each revision's views under ``build/handoff/base`` and
``build/handoff/revised``: the slice's abstract (LEF, Liberty at slow, typical and fast),
an abstract of the whole block, the block and slice GDS, both final netlists, SPEF of each
level and corner, the SDC of each mode, setup and hold reports by level, mode and corner,
the IR-drop results and a manifest. None of them is committed. The integration notes list
each view, what it rests on and what the chip must supply.

What is open
------------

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
--------------

From a clean checkout of ``d58b989``, with the tools that the README names::

    ln -s SCRATCH_FOLDER build
    make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --release"

Every stage runs again only when the content of its inputs changed, so the same command
rebuilds a changed stage and everything after it.
