Clean make signoff of 33fce9d
=============================

We ran ``make signoff THREADS=8`` once in a fresh clone of commit ``33fce9d`` (the RTL of
``b3d1a47`` with the locked limits that fix both outlines and add the write-latency goal),
into an empty build folder. It rebuilt the slice to GDS, wrote its views, signed it off,
placed and routed the top on the routed slice's views, signed it off and ran the project's
own checks. Every step passed in 4,067 s.

.. code-block:: text

   SIGNOFF PASS flow_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN flow_cache (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: PASS (final views)
   make signoff: every step passed in 4067 s

The only open item is the goal ``bench_max_write_latency``: the workload run's worst
descriptor-to-write latency is 13 cycles against 6 (229 cycles with a late write), listed in
``signoff/pending``. Every figure read (setup +60.4 and +53.7 ps, hold +7.0 and +10.3 ps, IR
drop 0.29% and 1.38%, 24,000 and 53,398 placed cells, flat timing +43.8 and +9.5 ps, targets
15 of 15) equals those of runs slice-23 and top-24, which were made step by step at another
thread count. This is the first end-to-end run of ``make signoff``.

The run predates the changes that followed it: the slice's core inset and scan pin order,
the chain order by clock leaf, the reset-wiped ring answer and the slice's narrowed reads.
