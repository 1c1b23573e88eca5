Clean make signoff of 8535114
=============================

We ran ``make signoff THREADS=8`` once in a fresh clone of commit ``8535114``, into an empty
build folder, with each sign-off run given ``--record``. The RTL is that of the second
freeze (``239fd23``, narrowed way reads). The run rebuilt the slice to GDS, wrote its
views, signed it off, placed and routed the top on the routed slice's views, signed the top
off and ran the project's own checks. Every step passed in 3,509 s.

.. code-block:: text

   SIGNOFF PASS flow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flow_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift: PASS, 4 chains intact
   scan shift: PASS, 24 chains intact
   OPEN slice utilization at RTL freeze: 62.4% (10566 um2 of cells and macros, 74 um2 of taps, core 17062 um2) (target 53%)
   targets: 14 of 15 passed, 1 open and listed in signoff/pending, 0 failed
   own-checks: PASS (final views)
   make signoff: every step passed in 3509 s

Two runs went before it on the same day. Run clean-2 (commit ``9316975``) signed the slice
off with the same figures, but the top's drop check failed: VSS 1.5244% against the top's
1.5%, at the clock buffer of queue macro part 1 (377.3, 89.64 um), 15 um from the nearest
VSS bump; its M9 straps were 2.0 um wide. The top's M9 straps were then widened to 2.6 um,
keeping their pitch and their centres on the bump columns, and the run was stopped and made
again from an empty folder as clean-3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup at SS, functional
     - +45.4 ps
     - +36.6 ps
   * - hold at FF / SS
     - +10.6 / +19.3 ps
     - +10.8 / +31.0 ps
   * - shift setup at SS
     - +5,389 ps
     - +4,112 ps
   * - clock skew, port skew
     - 32.4, 10.8 ps
     - 41.2, 22.1 ps
   * - static drop
     - 0.34%
     - 1.30% (clean-2: 1.52% on VSS)
   * - power, workload
     - 29.7 mW
     - 148.5 mW
   * - cells placed (without taps and fill), synthesized
     - 31,673, 24,635
     - 43,924, 33,968
   * - utilization (sign-off's count)
     - 66.6%
     - 82.6% of the top region
   * - DRC, router markers
     - 0, 0
     - 0 (312,417 stock markers not judged), 0
   * - workload: worst write latency, late writes
     - 6, 0
     - 6, 0

Flat timing of the final netlists: functional setup +24.4 ps at the slow corner and hold
+5.5 ps at the fast corner, shift setup +4,069 ps and hold +5.5 ps. The slices' registers
take the clock 19.5 ps before the top's at the slow corner and 19.3 ps after them at the fast
corner, against 30 ps. The drop of both levels adds to 1.64% against 2.5%.

Not run in it: the late change's ECO, which ``make signoff`` does not yet include.

A second ``make signoff``, of commit ``b703ae2`` without ``--record`` (run clean-4), passed
every step in 3,578 s: SIGNOFF PASS with 29 checks for the slice and 30 for the top, the
record check among them, and the own checks pass with the same figures and pictures.
