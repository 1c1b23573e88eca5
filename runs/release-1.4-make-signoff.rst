Release run of 2c8f9ab
======================

``make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --release"`` ran once
in a fresh clone of commit ``2c8f9ab``, into an empty build folder. The commit holds the
four RTL mends of release 1.4, the sustained workload run into a full cache, the slice's
repair after detailed routing and the own checks' list and hand-off margins of commit
``879b86d``. The run rebuilt the base slice from synthesis, signed it off, took the late
change into it as an ECO, placed and routed the top on the routed slice's views, finished
the revised top, signed off all four configurations with the release bars in three modes,
ran the project's own checks on both revisions and built and compared the hand-off views of
both. It took 6,657 s. Two steps failed: the sign-off of each top, on the listed
write-latency goal alone.

.. code-block:: text

   SIGNOFF PASS flow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_max_write_latency: 14 (at most 6) [open: the base revision's workload, ...]
   SIGNOFF FAIL flow_cache (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_max_write_latency: 12 (at most 6) [open: the revised revision's workload, ...]
   SIGNOFF FAIL flow_cache_eco (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   targets: 243 of 246 passed, 3 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   targets: 246 of 249 passed, 3 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   handoff: revision base in build/handoff/base
   handoff: revision revised in build/handoff/revised
   make signoff: steps failed: signoff-top+top-eco-build signoff-top-eco+own-checks, after 6657 s

Each top fails only the ``goals`` check, on the descriptor-to-SRAM write latency of its
full-cache workload: a worst of 14 cycles with late writes in 3,106 cycles (revised 12 and
2,714) of 160,000 descriptors, against 6. Both are listed in ``signoff/pending`` under
``write_latency``. The other three goals of each top pass (descriptors 666.7 and drains 500
per 1,000 cycles). Sign-off's ``record`` check passes in all four runs, so every figure that
it records lies within its tolerance of ``runs/signoff.csv`` (run clean-4). The three open
targets of the own checks are the ``scan_out`` maximum budget of slice 2 in the three modes,
listed as ``scan_out_setup_budget``:

.. code-block:: text

   OPEN max budget of scan_out, u_slice2 func at slow: outside 760.7 ps (scan_out[3], 4 of 4 pins timed), margin -0.7 ps (target 760 ps or less)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Revised slice
     - Base top
     - Revised top
   * - setup at SS, functional
     - +3.2 ps
     - +3.2 ps
     - +54.7 ps
     - +54.7 ps
   * - hold at FF / SS
     - +14.4 / +28.9 ps
     - +14.4 / +28.9 ps
     - +14.1 / +33.6 ps
     - +14.1 / +33.6 ps
   * - shift setup at SS
     - +4,932 ps
     - +4,932 ps
     - +1,492 ps
     - +1,492 ps
   * - ``scan_enable`` mode, setup at SS
     - +2,492 ps
     - +2,492 ps
     - +1,492 ps
     - +1,492 ps
   * - static drop, worst rail
     - 0.25%
     - 0.25%
     - 1.16%
     - 1.16%
   * - cells synthesized, placed without taps and fill
     - 24,716, 31,657
     - 24,457, 31,672
     - 33,863, 44,107
     - 33,863, 44,107
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ECO
     -
     - 15 cells added, 0 removed, 0 moved, 0 resized; 70 nets rerouted
     -
     -

The own checks of both revisions pass: every chain shifts intact (4 in the slice, 24 at the
top), the four-state check passes its three cases (both clocks, ``ring_clk`` started after
the core's release, a core reset at the ring node's store), flat timing reads +44.7 ps of
setup (revised +21.1 ps) and +14.3 ps of hold, and ``scan_en`` reaches the slices' SE pins
with +3,822.6 ps of setup and +419.8 ps of hold.

The hand-off of both revisions finds no port of the slice's or the block's views kinder in
its wrapper than its level's own timing ("Port checks kinder in the view than in the block
... 0" at both levels). It wrote 68 files a revision (681 MB for the base). The largest
margins added to the block's views at the slow corner are 539.3 ps (setup at ``rst_n``),
347.7 ps (setup at ``ring_rst_n``) and 122.6 ps (setup at ``axi_arvalid``), in both
revisions.

Every figure in this record equals the one that run clean-4 gave for the same inputs, except
the margin of ``axi_arvalid`` (122.8 ps in clean-4). The layouts of run clean-4 were not kept,
so the two runs' DEFs were not compared byte for byte.
