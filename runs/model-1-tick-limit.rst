Model run 1: the base one-set pipeline search within five minutes
==================================================================

With the scanner's claim modelled (commit ``7d8c071``), the base revision's one-set pipeline
search, which ``make model`` runs, had grown past five minutes, and ``make model`` gave it a
limit of 1,200 s. Run again on this machine at two threads, beside other searches:

.. code-block:: text

   pipeline: pass, 4977584 states in 552 s

Cause
-----

The model's one-bit time base could tick in any cycle, so it also ticked two or more times
while one operation passed S1 to S3. The design cannot do that, since its ticks are at least
4,096 cycles apart, and with a one-bit stamp the second tick only brings the stamp back
round. Those states are about half of the search.

Five cuts were searched side by side at two threads each, on the one-set size:

.. list-table::
   :header-rows: 1

   * - Cut
     - States
     - Time
     - Left out
   * - none
     - 4,977,584
     - 552 s
     -
   * - FIFO of three entries
     - 3,562,528
     - 389 s
     - the design's FIFO depth
   * - no claim
     - 2,686,536
     - 223 s
     - the claim at the design's FIFO depth
   * - FIFO of two entries
     - 2,600,912
     - 251 s
     - the design's FIFO depth
   * - ticks only in a cycle without a descriptor
     - 1,731,896
     - 154 s
     - a tick in a descriptor's cycle, which the design makes
   * - at most one tick while an operation passes S1 to S3
     - 2,458,016
     - 201 s
     - two ticks while one operation passes S1 to S3, which the design cannot make

Fix
---

The last cut leaves out only ticks that the design cannot make, so it was taken (the rule's
guard in ``model/murphi/pipeline.m``). Adding the result register to the guard gave
2,351,724 states in 184 s, too little to be worth the longer rule. The base one-set run is
back under the 300 s limit of every other run in ``make model``.

``make model`` on the changed model, with a ``make murphi-revised`` run beside it:

.. code-block:: text

   messages: pass, 929363 states in 44 s
   pipeline: pass, 2458016 states in 201 s
   pipeline_two_sets: pass, 2024012 states in 150 s
   pipeline_fault4: seeded fault caught (S3 decides on a stale view), 693445 states in 42 s
   pipeline_fault17: seeded fault caught (scan eviction finds the FIFO full), 581249 states in 34 s
   rc=0 total=800s

Every one of the 7 message faults and 17 pipeline faults was caught by the check named for
it. The two-set size holds the time base, so the cut does not change it.

``make murphi-revised`` on the changed model:

.. code-block:: text

   pipeline_revised: pass, 9976566 states in 1090 s
   pipeline_revised_two_sets: pass, 7283341 states in 687 s

Both revised searches stay past five minutes, a listed miss. The README gave 3,348 s for
the revised one-set search before the cut, without its state count. The two-set one holds the time base, so the cut does not
reach it, and the claim is what made it grow.

Not checked
-----------

- Times are wall-clock at two threads on a machine with other searches running, and vary
  with the load.
- The revised revision's own faults, once seeded in a scratch copy at the two-set size,
  were not seeded again. The cut does not reach that size.
