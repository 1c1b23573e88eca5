Slice run 28: port budgets derived again from flat timing, and taken back
==========================================================================

Flat timing of the first strip on the new outline (run top-25) met every path, but read the
part of the worst path outside the slice above two of the slice's budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget before
     - Outside, worst slice (run top-25)
     - Budget now
   * - ``evict_valid``, ``evict_data``, ``flush_busy`` (out)
     - 560 ps
     - 610.1 ps (slice 0), 595.8 ps (slice 3), 429.0 ps at most in slices 1 and 2
     - 640 ps
   * - ``desc_valid``, ``desc_data`` (in)
     - 480 ps
     - 505.7 to 515.7 ps in every slice
     - 540 ps
   * - controls (in)
     - 448 ps
     - 405.6 ps
     - 448 ps
   * - events, drop counts (out)
     - 560 ps
     - 328.8 ps
     - 560 ps

The end slices' eviction buses cross the next slice and a channel, about 175 um, and then
pass the eviction buffer's ready and clock-gate logic before its registers. The descriptor
budget was derived from the parser's 450 ps at the die pin, but those 450 ps count from the
top's mean clock arrival, and the slices' registers take the clock earlier than the top's.
With the old budgets the slice alone was timed against less than the top takes, so its own
sign-off was kinder than the chip. Both budgets were raised in ``constraints/flow_slice/func.sdc``
and the slice's sign-off settings (commit ``481713c``), and the slice was laid out again from
synthesis, which reads the same constraints (``make slice-final``, 6 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - synthesized cells
     - 24,635
     - 24,422
   * - placed: setup slack, cells, SLVT share
     - +56.7 ps, 28,435, 5.3%
     - +64.7 ps, 28,112, 4.2%
   * - global route, edges over
     - 66
     - 35
   * - routed: setup at SS, hold at FF and SS (sign-off)
     - +67.1, +10.4, +23.4 ps
     - +73.6, +10.8, +37.2 ps
   * - setup repair cells, hold buffers, clock tree cells
     - 4,206, 1,624, 739
     - 4,096, 1,162, 534
   * - placed cells, cell area
     - 30,942, 5,537.7 um2
     - 30,196, 5,449.5 um2
   * - wire length, power
     - 395,210 um, 33.3 mW
     - 387,075 um, 32.7 mW
   * - static drop, worst rail; clock skew; port skew
     - 0.31%, 29.2 ps, 18.5 ps
     - 0.22%, 22.0 ps, 13.2 ps
   * - utilization at RTL freeze (targets), placed, routed
     - 53.1%, 54.6%, 56.2%
     - 53.0%, 54.5%, 55.8%

The slice absorbed the wider budgets. Its worst setup path, from a way macro's read data into
S3, touches no port, and the netlist that synthesis made from the new constraints is 213
cells smaller. We did not trace which of its changes gave the 6.5 ps more setup slack or the
fewer hold buffers. The sign-off of run 28 with ``--record`` passed every check (27; the
lock check was not applicable in the clone it ran in), and so did the top built on it (run
top-26).

The late change did not take. The ECO stage on this slice copied the cones of the same five
endpoints as before (13 cells added, 14 removed, none moved) and its own check, a comparison
of random signatures over every endpoint with the registers and ``close_record`` as free
inputs, found every endpoint equal to the patched netlist, also with 16,384 patterns in
place of 1,024. Sign-off's equivalence check of the revised slice disagreed:

.. code-block:: text

   fail registers: 1255 of 8281 registers' next states differ from the synthesised netlist:
        u_buffer.entry_latency[0][0], u_buffer.entry_latency[0][1], ... and 1250 more
   fail macros: 8 of 556 macro inputs differ from the synthesised netlist:
        g_way[3].u_ram.u_macro/ce_in, g_way[3].u_ram.u_macro/we_in, ...

and its gate-level runs failed in four cases on ``event_saturation`` (expected 1, seen 0).
The same ECO on the slice of run 27 passes sign-off's equivalence check. The cause of the
difference between the ECO's check and sign-off's was not found in the time we gave it, so
the budgets went back to 480 and 560 ps (commit ``7e03e47``), and the released slice is that
of run 27. Its descriptor and eviction budgets stay short of the strip's paths, as flat timing
reads them, and the miss is listed. The ECO's check is weaker than it claims: a check on
random signatures passed an edit that a proof fails, which is listed too.
