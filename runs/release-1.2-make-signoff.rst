Release run of 5372806
======================

We ran ``make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --release"``
once in a fresh clone of commit ``5372806``, into an empty build folder. The run rebuilt the
base slice to GDS in the outline derived from the frozen netlist, signed it off, took the
late change into it as an ECO, placed and routed the top on the routed slice's views, finished
the revised top, signed off all four configurations with the release bars in three modes,
ran the project's own checks on both revisions and built and compared the hand-off views of
both. It took 8,050 s, and one step failed: the revised top's sign-off, on the listed
write-latency goal alone.

.. code-block:: text

   SIGNOFF PASS flow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL flow_cache_eco (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   targets: 22 of 22 passed, 0 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   targets: 25 of 25 passed, 0 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   handoff: revision base in build/handoff/base
   handoff: revision revised in build/handoff/revised
   make signoff: steps failed: signoff-top-eco+own-checks, after 8050 s

The revised top's ``goals`` check reads a worst descriptor-to-write latency of 8 cycles
against 6, with 3 late writes, as in releases 1.0 and 1.1: the layout changes no cycle. It
is listed in ``signoff/pending`` as the base's single-port bound (run slice-26). Its gate-level
runs pass 24 of 24. Every figure that sign-off records lies within 2% of ``runs/signoff.csv``
in all four runs.

Every layout of the run equals the one that the runs before it built from the same inputs:
the final DEF of the base slice, the revised slice and the top are byte for byte those of
runs slice-27, slice-27-eco and top-27, so the figures of those runs' records are the
release's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Revised slice
     - Base top
     - Revised top
   * - setup at SS, functional
     - +67.1 ps
     - +29.0 ps
     - +42.3 ps
     - +42.3 ps
   * - hold at FF / SS
     - +10.4 / +23.4 ps
     - +10.4 / +23.5 ps
     - +14.7 / +26.3 ps
     - +14.7 / +26.3 ps
   * - shift setup at SS
     - +5,452 ps
     - +5,452 ps
     - +4,524 ps
     - +4,524 ps
   * - ``scan_enable`` mode, setup at SS
     - +2,514 ps
     - +2,514 ps
     - +4,140 ps
     - +4,140 ps
   * - static drop, VDD / VSS
     - 0.19% / 0.31%
     - 0.19% / 0.31%
     - 1.14% / 1.05%
     - 1.15% / 1.04%
   * - die
     - 160.272 x 125.280 um
     - 160.272 x 125.280 um
     - 804.816 x 133.920 um
     - 804.816 x 133.920 um
   * - utilization at RTL freeze, placed, routed
     - 53.1%, 54.6%, 56.2%
     - 53.0% (patched netlist)
     - 
     - 
   * - cells synthesized, placed without taps and fill
     - 24,635, 30,942
     - 24,450, 30,946
     - 33,968, 44,013
     - 33,968, 44,013

The own checks of both revisions pass: every chain shifts intact, the four-state reset run
passes, flat timing reads +28.4 ps of setup and +10.7 ps of hold (revised +5.7 ps and
+10.7 ps), ``scan_en`` reaches all 34,220 SE pins of the slices and arrives at their pins
5,223.3 ps at most after their clock against their 7 ns, and the ECO's targets read 13
cells added and none moved of 30,946.

The hand-off of both revisions finds no port of the slice's or the block's views kinder in
its wrapper than its level's own timing, at any corner in either mode. It wrote 68 files a revision (689 MB). The largest margins added are 30.2 ps (hold at the
slice's outputs, revised revision, SS), 35.8 ps (setup at the block's outputs, SS) and 344.4
ps (setup at ``ring_rst_n`` of the block, function mode, SS). Every SE pin is reached from
``scan_en`` at both levels and corners, with positive setup and hold slack. The hand-off's
timing summary and margins equal those of ``make handoff`` on the layouts of runs slice-27
and top-27.

CI ran on ``a596051``, whose code the release commit shares, and on ``eb2668a``, which adds
this record: both passed ("ci: 12 passed, 0 failed", 781 s under load and 754 s).
