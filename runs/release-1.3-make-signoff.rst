Release run of 6b0120c
======================

We ran ``make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --release"``
once in a fresh clone of commit ``6b0120c``, into an empty build folder. The run rebuilt the
base slice to GDS with the port budgets derived from the strip, signed it off, took the late
change into it as an ECO, placed and routed the top on the routed slice's views, finished the
revised top, signed off all four configurations with the release bars in three modes, ran the
project's own checks on both revisions and built and compared the hand-off views of both. It
took 7,430 s, and one step failed: the revised top's sign-off, on the listed write-latency
goal alone.

.. code-block:: text

   SIGNOFF PASS flow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL flow_cache_eco (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   targets: 243 of 246 passed, 3 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   targets: 246 of 249 passed, 3 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   handoff: revision base in build/handoff/base
   handoff: revision revised in build/handoff/revised
   make signoff: steps failed: signoff-top-eco+own-checks, after 7430 s

The revised top's ``goals`` check reads a worst descriptor-to-write latency of 8 cycles
against 6, with 3 late writes, as in releases 1.0 to 1.2. It is listed in ``signoff/pending``
as the base's single-port bound (run slice-26). Every figure that sign-off records lies within
2% of ``runs/signoff.csv`` in all four runs. The three open targets of the own checks are the
``flush_busy`` minimum of slice 2 in the three modes, listed as ``flush_busy_hold_budget``.

Every layout of the run equals the one that the runs before it built from the same inputs:
the final DEF of the base slice, the revised slice and the top are byte for byte those of runs
slice-30, slice-30-eco and top-28, and the hand-off's timing summary, views report, slice
views report and margins equal those of ``make handoff`` on those layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Revised slice
     - Base top
     - Revised top
   * - setup at SS, functional
     - +32.2 ps
     - +32.2 ps
     - +107.8 ps
     - +107.8 ps
   * - hold at FF / SS
     - +9.2 / +10.3 ps
     - +9.3 / +10.4 ps
     - +14.2 / +35.9 ps
     - +14.2 / +35.9 ps
   * - shift setup at SS
     - +4,934 ps
     - +4,934 ps
     - +4,411 ps
     - +4,411 ps
   * - ``scan_enable`` mode, setup at SS
     - +2,486 ps
     - +2,486 ps
     - +4,062 ps
     - +4,062 ps
   * - static drop, worst rail
     - 0.22%
     - 0.22%
     - 1.15%
     - 1.15%
   * - cells synthesized, placed without taps and fill
     - 24,400, 31,357
     - 24,447, 31,372
     - 33,968, 44,674
     - 33,968, 44,674

The own checks of both revisions pass: every chain shifts intact, the four-state reset run
passes, flat timing reads +26.8 ps of setup and +10.1 ps of hold (revised +25.5 ps and
+10.1 ps), every slice port group's largest share outside the slice lies 33.9 ps or more
inside its budget, ``scan_en`` reaches all 34,220 SE pins of the slices and arrives at their
pins 5,547.2 ps at most after their clock against their 7 ns, and the ECO's targets read 15
cells added and none moved of 31,361.

The hand-off of both revisions finds no port of the slice's or the block's views kinder in
its wrapper than its level's own timing, at any corner in either mode. It wrote 68 files a
revision (676 MB). The largest margins added are 37.3 ps (hold at the slice's outputs,
revised revision, SS; 30.7 ps in the base), 36.5 ps (setup at the block's outputs, SS) and
329.8 ps (setup at ``ring_rst_n`` of the block, SS). Every SE pin is reached from ``scan_en``
at both levels and corners, with positive setup and hold slack.

CI ran on ``bea7a9a``, before the release commit, and on ``d4c0b30``, which differs from the
release commit only in documents and the tools notes: both passed ("ci: 13 passed, 0
failed", 766 s and 841 s, the second while the release run was at work).
