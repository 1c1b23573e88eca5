Slice run 24: narrowed way reads and relocation against the write latency
==========================================================================

The sign-off workload run showed a worst descriptor-to-write latency of 13 cycles and 229
cycles with a late write, against the required 6. Every lookup read every valid way of its
set, and a way is written only in a cycle in which S1 does not read it, so at line rate a
way was free one cycle in three. Writes that found their way busy waited in the buffer.

We tried three schemes in the reference model, each behind an option of ``FlowSlice``, and
measured them on three streams:

- A1, the previous scheme, with full reads and the victim by last-seen age
  (``partial_bits=None, relocate=False``).
- A2, partial tags and update order. Each way keeps the low P bits of its tag in flops and
  each set the order in which its ways were updated. A lookup reads the ways whose partial
  tag matches, and the way updated longest ago when the set is full, or every valid way
  when a descriptor of its set is one or two ahead. A miss in a full set evicts the way
  updated longest ago.
- A3, A2 with relocation. A result whose way is busy is written into the first free
  invalid way of its set with nothing waiting, and a hit leaves its old way invalid.

A3 with P = 2 is now the model's default and the specified scheme.

Streams
-------

The workload stream is the exact slice inputs of the sign-off workload run. They were
recorded from the RTL at the committed revision, with the sign-off bench's options
(``--timescale 1ns/1ps``, ``+verilator+seed+1 +test=workload +period_ns=1.1199``), by a
monitor bound into ``flow_slice`` in a scratch Verilator build. Neither the monitor nor the
inputs are committed. That run printed ``FIGURE max_write_latency 13`` and
``FIGURE late_writes 229``, and A1 replayed the same ``event_write`` and ``write_latency``
as the RTL in every cycle of all four slices. The even stream has a new flow in every
descriptor, sets drawn uniformly, at two in three cycles for 60,000 cycles, so the cache is
full after about 3,300 descriptors and every later descriptor evicts. The same-way stream
places one flow in way 0 of each of 64 sets and hits them round robin at two in three for
9,000 cycles, and its variant with full sets holds four flows in each of those sets.

All figures come from::

  python3 model/write_latency.py --workload inputs_u_slice0.txt inputs_u_slice1.txt \
      inputs_u_slice2.txt inputs_u_slice3.txt --per-slice

with the even stream at ``--seed 1`` (the default) and ``--seed 2`` to ``4``. Late writes
are way writes with a latency above 6, and late cycles count cycles with a late write, as
``LATE_WRITES`` does.

Results
-------

.. list-table:: workload, four slices, 16,800 descriptors
   :header-rows: 1

   * - Scheme
     - Late writes
     - Late cycles
     - Worst
     - Overflows
     - Ways read per descriptor
   * - A1
     - 1.37%
     - 229
     - 13
     - 0
     - 2.33
   * - A2, P = 2
     - 0.45%
     - 75
     - 11
     - 0
     - 1.40
   * - A3, P = 2
     - 0
     - 0
     - 6
     - 0
     - 1.40

.. list-table:: even, 60,000 cycles, 39,998 descriptors
   :header-rows: 1

   * - Scheme
     - Late writes
     - Late cycles
     - Worst
     - Overflows
     - Ways read per descriptor
   * - A1
     - 7.06%
     - 2,809
     - 15
     - 0
     - 3.94
   * - A2, P = 2
     - 0.46%
     - 183
     - 11
     - 0
     - 1.72
   * - A3, P = 2
     - 0.42%
     - 169
     - 11
     - 0
     - 1.72

.. list-table:: same-way, 5,998 descriptors
   :header-rows: 1

   * - Scheme
     - Late writes
     - Late cycles
     - Worst
     - Overflows
   * - A1
     - 4,483 of 4,486
     - 4,483
     - 15
     - 1,504
   * - A2, P = 2
     - 4,483 of 4,486
     - 4,483
     - 15
     - 1,504
   * - A3, P = 2
     - 0
     - 0
     - 3
     - 0
   * - every scheme, full sets
     - 4,483 of 4,486
     - 4,483
     - 15
     - 1,504

No scheme dropped an eviction on any stream.

These figures were taken before the scanner's hold limit (an operation held back by
waiting writes issues after 16 such cycles) entered the model. A re-run with it gives the
same workload and even figures. The same-way stream then gives 4,471 late cycles and 1,516
overflows for A1 and A2, and 4,467 and 1,520 in full sets for every scheme, while A3 on
free ways stays at 0. The limit also means that A1 no longer reproduces the previous
model on the same-way stream (first difference in cycle 476), because it changes the
scanner for every scheme. Three and four partial tag bits give the same
workload figure under A3 (0 late cycles with P = 3, 3 with P = 4) and 0.27% and 0.14% of
late writes in the even stream. The workload with bench seeds 2 and 3 (A1 245 and 263 late
cycles) leaves 2 and 2 late cycles under A3 with P = 2, worst 8 and 7. The even stream with
seeds 2 to 4 gives 0.40% to 0.52% of late writes for A3 with P = 2, worst 9 to 11.

On the even stream A3 is no better than A2, because a full cache has no invalid way to
move a result to. The same-way stream in full sets needs a read and a write of one macro
per hit. An overflowing hit evicts its record and leaves its way invalid, so the flow's
next descriptor misses without reading that way. With x the overflowing share, (1 - x)
reads and (1 - x) writes per descriptor fill the macro at two descriptors in three cycles
when 2(1 - x) = 3/2, so x = 1/4, as the 1,520 overflows of 5,998 descriptors show. No
scheme with single-port ways can serve this stream.

Area
----

We synthesized the added flops alone at the slow corner with the slice's cell choices
(a word per set with a clock gate, the read mux, the partial compare and the victim
decode), with port budgets of our own choosing (100 ps in, 300 ps out at 1,119.9 ps).

.. list-table::
   :header-rows: 1

   * - P
     - Flops
     - Cells
     - Area (um2)
     - Slack (ps)
   * - 2
     - 3,584
     - 10,055
     - 1,669.2
     - +21
   * - 3
     - 4,608
     - 13,654
     - 2,175.8
     - +16
   * - 4
     - 5,632
     - 17,278
     - 2,684.5
     - +4

The clock gates and set decoders (about 512 cells and 93 um2) can be shared with the valid
bits, which are written at the same edges. With P = 2 the slice would grow from 18,714 cells
and 8,489 um2 to about 28,300 cells and 10,070 um2, 59% of the 149.04 x 114.48 um outline,
or about 63% utilization scaled from today's 53%. Relocation adds no state.

Choice
------

We take A3 with P = 2. It removes every late write of the sign-off workload and clears the
same-way stream while the sets have free ways. P = 3 gives the same workload figure for
1,024 flops and about 3,600 cells more, and halves only the even stream's small share.

In writing the specification we added one rule to the evaluated model. No result is
relocated while ``flush_busy`` is high, because a hit could otherwise move its record into
a way that the flush had passed, and the record would outlive the flush. In a scratch run
without the rule, one record in way 3 of set 3 and a single hit timed to meet the flush
operation on that way in S1 left the record valid in way 0 after the flush. The rule
changes none of the figures above, because the workload's flush comes after its traffic.
Before the hold limit, A1 with the options off gave the same port outputs and way writes as
the previous model in every cycle of the even, workload and same-way streams. With it, the
even and workload streams still match in every cycle.

After the RTL
-------------

The RTL that followed matches the model at every slice port in every cycle of the trace
replay (seeds 11, 12 and 13) and of all twelve top runs. It synthesizes to 24,639 cells
and 8,281 registers (9,848 um2) and meets 1,119.9 ps and a cut of 950 ps by the layout
estimate. Placed in the fixed outline, at 64% utilization, it meets timing (+58.8 ps) with
+143 ps on the worst path through ``close_record``. The top bench's workload run gives
``FIGURE max_write_latency 6`` and ``FIGURE late_writes 0``.

Not checked
-----------

- The workload replay reuses the recorded ``evict_ready``, which is low in about 21% of
  cycles, so a real top run would take the evictions at other times.
- The write-latency requirement still fails for hits on one way of full sets and, rarely,
  for misses into a full cache.
