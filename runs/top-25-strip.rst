Top run 25: the first route of the strip of the new slice outline
==================================================================

Run 25 places and routes the top on the slice of run 27 (``make top-slice-views`` and
``make top-signoff-build`` of commit ``51cf1c4`` at 8 threads). The strip grows from
759.888 x 123.120 um to 804.816 x 133.920 um (107,781 um2, against the 108,000 um2 of the
limits). The top region keeps its 119.664 um, the channels their 11.664 um, and the bumps
that sign-off feeds the grid from move to the new rows (y 33.48 and 100.44 um, written by
``scripts/power_sources.py``).

Sign-off with ``--record`` passed 28 checks, DRC, LVS, IR drop, gate level and mutants among
them, and failed one:

.. code-block:: text

   fail hold/func/FF: -0.0012 ns (at least 0), u_queue.g_entry[10].stored[46]$_DFF_P_/QN
        to u_engine.u_line_buffer.u_macro/wd_in[46]; 1 of 22009 endpoints miss

The router's own final report had the same path at +6.4 ps, above the 5 ps that its repair on
extracted wires keeps in hand, so sign-off reads that macro input 7.6 ps worse. The repair's
hold margin is now 12 ps (``tools/finish_route.tcl``, commit ``8cba2d5``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1
     - Run 25
   * - setup at SS, functional
     - +47.5 ps
     - +47.9 ps
   * - hold at FF, SS
     - +13.3, +34.0 ps
     - -1.2, +7.1 ps
   * - static drop, VDD and VSS
     - 1.14% (worst rail)
     - 1.14%, 1.05%
   * - wire length, cell area
     - 512,387 um, 7,319.6 um2
     - 494,129 um, 7,206.4 um2
   * - port skew, clock skew
     - 19.9, 34.0 ps
     - 21.7, 40.7 ps

Flat timing of both levels (``make flat-timing``) met setup by +28.4 ps and hold by +3.5 ps,
and now reports each slice boundary by port group with the share of the worst path outside
the slice, against the slice's mean clock arrival:

.. code-block:: text

   # block    ports        slack_ps outside_ps  path
     u_slice0 descriptors      71.2      513.4  desc0_valid to u_slice0/u_lookup.u_s1_gate.u_icg/ENA
     u_slice0 controls        183.7      405.0  g_evict[0].u_buffer.in_ready$_DFF_P_/QN to u_slice0/...
     u_slice0 evictions       249.5      610.1  u_slice0/u_fifo.entry_valid[0]$_SDFF_PP0_/QN to g_evict[0]...
     u_slice1 evictions       525.7      332.2  u_slice1/u_fifo.entry_valid[0]$_SDFF_PP0_/QN to g_evict[1]...
     u_slice3 descriptors      69.2      515.7  desc3_valid to u_slice3/u_lookup.u_s1_gate.u_icg/ENA
     u_slice3 evictions       266.0      595.8  u_slice3/u_fifo.g_entry[0].entry_q[133]$_DFFE_PP_/QN to g_evict[3]...

Every path met setup, but the end slices' evictions took more than their 560 ps budget
outside the slice and every slice's descriptors more than their 480 ps. The slice was timed
alone against less than the top takes, so its budgets were derived again (run slice-28).
That slice did not take the late change, and the budgets went back; the miss is listed.
``scan_en`` reached all 34,220 SE pins of the slices with +4,071.9 ps of setup slack, and
arrived at the slices' pins up to 5,219.9 ps after their mean clock arrival, within the new
7 ns budget of the ``scan_enable`` mode.

Not judged on this layout: the hand-off views and the revised top, which followed on the
slice of run 28.
