Release run of d58b989
======================

We ran ``make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --release"``
once in a fresh clone of commit ``d58b989``, into an empty build folder, with each sign-off
run behind a lock so that no two overlapped. The run rebuilt the base slice to GDS, signed
it off, took the late change into it as an ECO, placed and routed the top on the routed
slice's views, finished the revised top, signed off all four configurations with the release
bars, ran the project's own checks on both revisions and built the hand-off views of both.
It took 6,290 s, and one step failed: the revised top's sign-off.

.. code-block:: text

   SIGNOFF PASS flow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL flow_cache_eco (not signed off): 28 passed; failed: gatesim, goals; not applicable: frozen, antenna, rebuilt, faults
   targets: 14 of 15 passed, 1 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   targets: 17 of 18 passed, 1 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   handoff: revision base in build/handoff/base
   handoff: revision revised in build/handoff/revised
   make signoff: steps failed: signoff-top-eco+own-checks, after 6290 s

The revised top fails two checks:

- ``goals``: the workload run's worst descriptor-to-write latency is 8 cycles against 6,
  with 3 late writes. It is listed in ``signoff/pending``, and its cause is not traced.
- ``gatesim``: the saturation run fails from the second random start, on the synthesized
  and on the final netlist alike: "a run of 32 writes to one way never overflowed the write
  buffer of slice 3". The same run at RTL with ``+seed=2`` fails the same way on the revised
  RTL and passes on the base RTL. It was not listed, and was found in this run.

Every figure that sign-off records lies within 2% of ``runs/signoff.csv`` in all four runs.
The top's layout, DEF and pictures equal those of the build that recorded them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Revised slice
     - Base top
     - Revised top
   * - setup at SS, functional
     - +45.4 ps
     - +45.2 ps
     - +47.5 ps
     - +47.5 ps
   * - hold at FF / SS
     - +10.6 / +19.3 ps
     - +10.6 / +20.1 ps
     - +13.3 / +34.0 ps
     - +13.3 / +34.0 ps
   * - shift setup at SS
     - +5,389 ps
     - +5,388 ps
     - +4,348 ps
     - +4,348 ps
   * - clock skew, port skew
     - 32.4, 10.8 ps
     - 32.0, 10.8 ps
     - 34.0, 14.5 ps
     - 34.0, 14.5 ps
   * - static drop, worst rail
     - 0.36%
     - 0.36%
     - 1.14%
     - 1.15%
   * - power
     - 33.9 mW (buffer case)
     - 33.9 mW (buffer case)
     - 165.5 mW (workload)
     - 165.9 mW (workload)
   * - cells synthesized, placed without taps and fill
     - 24,635, 31,673
     - 24,450, 31,674
     - 33,968, 44,318
     - 33,968, 44,318
   * - utilization (sign-off's count)
     - 66.6%
     - 66.6%
     - 83.3% of the top region
     - 83.3% of the top region
   * - mutants, all and control
     - 29/30, 20/20
     - 29/30, 20/20
     - 29/30, 19/20
     - 29/30, 19/20
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0 (314,583 stock markers not judged), 0
     - 0 (314,573 stock markers not judged), 0

The own checks of both revisions pass. Every scan chain shifts intact (4 in the slice, 24 at
the top) and the four-state reset run passes. Flat timing reads +28.1 ps of setup and
+10.6 ps of hold for the base, and +27.5 ps and +10.6 ps for the revised revision. The
slices' registers take the clock 10.5 ps before the top's at SS and 2.6 ps after them at FF.
The ECO's targets pass: 12 cells added and none moved of 31,677 (0.04%), and no new
flip-flop. The hand-off wrote 58 files a revision (684 MB each), and its timing reports
agree with sign-off within 2 ps, except at the slice's output ports at TT and FF, where they
read up to 32 ps less setup slack (``doc/integration.rst`` gives the reason).

The top's setup slack rose from +36.6 ps (run clean-3) to +47.5 ps and its placed cells from
43,924 to 44,318 with the core one row inside the die. The slice's power rose from 29.7 to
33.9 mW only because its activity now comes from the slice testbench's buffer case, and the
top's from 148.5 to 165.5 mW by four times that difference.
