Release run of 181a8f9
======================

We ran ``make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --release"``
once in a fresh clone of commit ``181a8f9``, into an empty build folder. The run rebuilt the
base slice to GDS, signed it off, took the late change into it as an ECO, placed and routed
the top on the routed slice's views, finished the revised top, signed off all four
configurations with the release bars (now in three modes each), ran the project's own
checks on both revisions and built the hand-off views of both, with the new comparison of
every view against its level's own timing. It took 6,360 s, and one step failed: the
revised top's sign-off, on the listed write-latency goal alone.

.. code-block:: text

   SIGNOFF PASS flow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS flow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL flow_cache_eco (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   targets: 14 of 15 passed, 1 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   targets: 17 of 18 passed, 1 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   handoff: revision base in build/handoff/base
   handoff: revision revised in build/handoff/revised
   make signoff: steps failed: signoff-top-eco+own-checks, after 6360 s

The revised top's ``goals`` check reads a worst descriptor-to-write latency of 8 cycles
against 6, with 3 late writes, as in release 1.0. It is listed in ``signoff/pending``: the
three writes are the single-port bound that the base lists (run slice-26). Under
``--release`` a listed item still fails. The revised top's gate-level runs pass 24 of 24,
the saturation run among them from every start that sign-off draws.

Every figure that sign-off records lies within 2% of ``runs/signoff.csv`` in all four runs.
The layouts equal release 1.0's in every figure read: no RTL, layout script or constraint
file that the flow reads changed.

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
   * - ``scan_enable`` mode, setup at SS / hold at FF
     - +5,389 / +10.6 ps
     - +5,388 / +10.6 ps
     - +3,030 / +13.3 ps
     - +3,030 / +13.3 ps
   * - clock skew, port skew
     - 32.4, 22.4 ps
     - 32.0, 21.9 ps
     - 34.0, 19.9 ps
     - 34.0, 19.9 ps
   * - timed endpoints, excepted
     - 61,289, 0
     - 61,289, 0
     - 78,698, 21,816
     - 78,698, 21,816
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
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 99.9%, 99.5%
     - 99.9%, 99.5%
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

Port skew rose from 10.8 ps (slice) and 14.5 ps (top) in release 1.0, against a limit of
30 ps, because in the ``scan_enable`` mode every scan flip-flop lies on a path from a port.
Timed endpoints rose for the same reason, and at the top ``scan_en`` counted from
``ring_clk`` meets the crossing bounds of the shift constraints, which the excepted
endpoints count.

The own checks of both revisions pass: every chain shifts intact, the four-state reset run
passes, flat timing reads +28.1 ps of setup and +10.6 ps of hold (revised +27.5 ps and
+10.6 ps), and the ECO's targets read 12 cells added and none moved of 31,677.

The hand-off wrote 68 files a revision (696 MB). In both revisions no port of the slice's or
the block's views is kinder in its wrapper than its level's own timing, at any corner in
either mode (``timing/views.txt``: 0 port checks kinder). The largest margins added are
39.8 ps (hold at ``drop_bytes[17]`` of the slice, SS) and 414.2 ps (setup at
``ring_rst_n`` of the block, function mode, SS). Every SE pin is reached from ``scan_en`` at both levels
and corners, with positive setup and hold slack.

Not run in this record: the release commit's benches with the top testbench's reset change
of ``bf0d6ac``, which came after. Sign-off's lock, design, bench, coverage, mutants and
gatesim checks on that commit, on the same layouts, passed for both tops (bench 16 of 16,
gate level 24 of 24, 99.9% and 99.5%, mutants 29/30 and 19/20; the revised top's workload
again 8 cycles with 3 late writes).
