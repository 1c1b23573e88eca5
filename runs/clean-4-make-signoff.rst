Clean make signoff of 08bc1a5
=============================

We ran ``make signoff THREADS=8 SIGNOFF_KEEP_GOING=1 SIGNOFF_RUN="signoff run --record"``
once in a fresh clone of commit ``08bc1a5``, into an empty build folder. The commit holds
the four RTL mends (the port valids gated by the core reset synchronizer's output, the
scanner's claim on FIFO places, ring answer registers without reset, the ring node's ready
flag), the sustained workload run into a full cache, and the slice's repair after detailed
routing (run slice-31). The run rebuilt the base slice from synthesis, took the late change
into it as an ECO, placed and routed the top on the routed slice's views, finished the
revised top, signed off all four configurations in three modes, ran the project's own checks
on both revisions and built the hand-off views. It took 7,435 s.

.. code-block:: text

   SIGNOFF PASS flow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flow_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN flow_cache (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN flow_cache_eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   targets: 240 of 246 passed, 0 open and listed in signoff/pending, 6 failed
   targets: 243 of 249 passed, 0 open and listed in signoff/pending, 6 failed
   handoff: 3 port checks are kinder in the views than in the block
   make signoff: steps failed: signoff-top-eco+own-checks own-checks-eco handoff, after 7435 s

Both tops are open on the listed write-latency goal alone: the workload now runs into a full
cache and reads a worst of 14 cycles (revised 12) against 6, with late writes in 3,106
cycles (revised 2,714) of 160,000 descriptors.

Own checks
----------

Each revision failed six targets. Three were the maximum budget of ``scan_out`` in slice 2,
in each mode:

.. code-block:: text

   FAIL max budget of scan_out, u_slice2 func at slow: outside 760.7 ps (scan_out[3], 4 of 4 pins timed), margin -0.7 ps (target 760 ps or less)

(revised 764.7 ps, -4.7 ps). Flat setup of the strip meets every path (+44.7 ps, revised
+21.1 ps), so the slice alone is timed up to 4.7 ps kinder on that output than the strip
needs. The budget came from release 1.2's strip with 30 ps of margin, and the top laid out
again on the mended slice moved the share. It is listed as ``scan_out_setup_budget``. The
other three were the ``flush_busy`` minimum of slice 2, which the new strip meets
(-2.4 ps against -20 ps), so its row had to leave the list. With the list of commit
``879b86d`` both revisions' own checks, run again on the same layouts, pass: "targets: 243
of 246 passed, 3 open" and "246 of 249 passed, 3 open". Every chain shifts intact (4 in
the slice, 24 at the top), the four-state check passes its three cases, and the ECO
disturbance is 15 cells added and none moved, removed or resized of 31,661.

Hand-off
--------

The base revision's comparison failed on ``rst_n`` at the top:

.. code-block:: text

   flow_cache func slow rst_n setup: view 496.2, block 79.8 ps
   flow_cache func typical rst_n setup: view 545.5, block 229.7 ps
   flow_cache func fast rst_n setup: view 569.7, block 313.5 ps

The port valids are now gated by the core reset synchronizer's output, so the block's worst
paths through ``rst_n`` end at them, under the block's ``set_max_delay -ignore_clock_latency``
on the reset pins. The view carries those paths as combinational arcs under the valid pins,
and the margins went only to the arcs of the pin whose port differs, so the valid pins took
122.8 ps and ``rst_n``, which has no arc of its own, took none. The hand-off script now gives
a combinational arc the larger of its output's and its input's margin (commit ``879b86d``).
``make handoff`` run again on the same layouts then passes for both revisions ("Port checks
kinder in the view than in the block ... 0"), with 539.3 ps of setup margin on ``rst_n`` at
the slow corner.

Figures
-------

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
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - workload: worst write latency, late-write cycles
     - 
     - 
     - 14, 3,106
     - 12, 2,714

The slice's worst setup is the scan input of chain 0, which the repair after routing spends
for its hold (run slice-31). The top's worst shift setup is ``rst_n`` to ``axi_awvalid``
through the gate of the port valids, against the shift budgets of both ports. The slice survivor in both
configurations is bit 2 of the update order of set 208 held at 1, which the slice case
``order_sweep`` (commits ``65fca91`` and ``0a640ba``) catches. The top's two survivors are
those argued in the verification notes. ``runs/signoff.csv`` holds the figures of this run.
