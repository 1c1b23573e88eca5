Release 1.2: why the revised strip's flat setup read +5.7 ps
==============================================================

Flat timing of release 1.2's revised strip met setup by +5.7 ps, on the late change's cone
of ``close_record`` in slice 1, while sign-off read the revised slice's worst path at
+29.0 ps. We read the build of run release-1.2 again to find which part differs. Nothing was
laid out again.

The two figures are of different paths through the same cone. Both start at
``u_update.result_way[1]`` and pass ``eco_cell_25``, ``23``, ``19`` and ``18`` and
``close_record``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flat timing (flow's SPEF)
     - Sign-off
   * - ``g_way[3].u_ram.u_macro/wd_in[6]``
     - +5.7 ps
     - +30.9 ps
   * - ``u_buffer.write_latency[2]`` D
     - +7.0 ps
     - +29.0 ps

Cause
-----

The wires are the same and the two extractions of them differ. Sign-off read the same final
DEF as the flow, and for the 39 nets of the cone the node counts agree to a few nodes and the
resistance to 2%. The flow's extraction, which writes the SPEF of the views and of flat
timing, gives 9.0% more capacitance on those nets than sign-off's (179.6 against 164.7 fF),
and 8.9% more on the other 31,583 nets of the slice. The base slice of the same run shows the
same ratio, so the gap is older than the ECO. Sign-off's extraction sets the cut resistances
and grounds couplings under 0.1 fF; the reason for the flow's higher total was not traced.

Timing sign-off's own layout with its constraints and only the SPEF exchanged gives the same
difference:

.. list-table::
   :header-rows: 1

   * - SPEF read
     - ``write_latency[2]``
     - ``wd_in[6]`` of way 3
   * - sign-off's, SS
     - +29.0 ps
     - +30.9 ps
   * - the flow's
     - +7.9 ps
     - +6.0 ps

Along the ``write_latency[2]`` path every stage is 1 to 6% slower on the flow's SPEF, in step
with its capacitance: 4.2 ps before the cone, 7.8 ps on the weak inverter ``rebuffer1259``
that drives the cone's input net ``net1259``, 5.3 ps in the four ECO cells and 5.5 ps after
``close_record``, 22.5 ps of data path in all. Wire resistance accounts for under 1 ps of it.

The ECO cells did sit far from each other. Six of their nets ran more than 10 um, up to
39.9 um, and ``net1259`` grew from 0.3 to 29.2 um to reach ``eco_cell_25``. The stage placed
each new cell at the mean of every cell on its nets, which included the other readers of the
nets it reads. Those wires cost delay under both extractions; how much a closer placement
saves was not measured on this slice.

What follows
------------

- The hand-off views and flat timing read the flow's SPEF (``eco/eco.mk`` passes
  ``6_final.spef`` to ``flow/scripts/routed_view.tcl``), so they carry its 9% more
  capacitance. Sign-off's extraction is the figure the slice is signed off on, and the
  views are the pessimistic side of it.
- The ECO stage now places a new cell at the median of the cells that it drives or is driven
  by, and no longer counts the other readers of its input nets.
