Top run 27: the released strip, on the slice of run 27 with 12 ps of hold in hand
===================================================================================

Run 27 routes the top on the slice of run 27 again, with the repair on extracted wires
keeping 12 ps of hold in hand in place of 5 ps (``make top-signoff-build`` of commit
``a596051``, 8 threads). The slice's budgets are the first ones (480 and 560 ps), since the
slice of run 28 did not take the late change. Its whole sign-off with ``--record`` ended
SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 25
     - Run 27
   * - setup at SS, functional
     - +47.9 ps
     - +42.3 ps
   * - hold at FF, SS
     - -1.2, +7.1 ps
     - +14.7, +26.3 ps
   * - static drop, VDD and VSS
     - 1.14%, 1.05%
     - 1.14%, 1.05%
   * - placed cells, cell area
     - 42,714, 7,206.4 um2
     - 44,013, 7,278.7 um2

The router's final report read +15.2 ps of hold at the fast corner, against +6.4 ps in run
25. Global routing ended 110 edges over the adjusted capacity, 106 of them on M6 over the
slices, and detailed routing left no marker.

Flat timing of both levels met setup by +28.4 ps and hold by +10.7 ps in the functional
mode. The slice boundaries, by port group, with the share of the worst path outside the
slice at the slow corner:

.. code-block:: text

   # block    ports        slack_ps outside_ps  path
     u_slice0 descriptors      67.8      516.7  desc0_valid to u_slice0/u_lookup.u_s1_gate.u_icg/ENA
     u_slice0 controls        183.7      404.9  g_evict[0].u_buffer.in_ready$_DFF_P_/QN to u_slice0/...
     u_slice0 evictions       249.5      610.1  u_slice0/u_fifo.entry_valid[0]$_SDFF_PP0_/QN to g_evict[0]...
     u_slice0 events          395.2      328.8  u_slice0/u_buffer.event_write$_SDFF_PP0_/QN to u_registers...
     u_slice1 evictions       525.7      332.3  u_slice1/u_fifo.entry_valid[0]$_SDFF_PP0_/QN to g_evict[1]...
     u_slice3 descriptors      65.8      519.1  desc3_valid to u_slice3/u_lookup.u_s1_gate.u_icg/ENA
     u_slice3 controls        185.0      405.7  g_evict[3].u_buffer.in_ready$_DFF_P_/QN to u_slice3/...
     u_slice3 evictions       234.2      627.5  u_slice3/u_fifo.g_entry[0].entry_q[133]$_DFFE_PP_/QN to g_evict[3]...

Controls (405.7 ps at most against 448) and events (328.8 against 560) stay within their
budgets. The end slices' evictions (627.5 ps) and every slice's descriptors (509.1 to 519.1
ps) do not, by up to 68 and 39 ps, and flat timing meets those paths by +234.2 and +65.8 ps
or more. The top's constraints count the descriptors' 450 ps from a reference register that
takes the clock 47 ps after slice 0's mean. The miss is listed.

``scan_en`` reached all 34,220 SE pins of the slices (setup +4,071.9 ps, hold +369.8 ps) and
arrived at the slices' pins up to 5,223.3 ps after their registers' mean clock (slice 3),
within the 7 ns budget, through 10 to 17 of the top's cells. The slices' registers take the
clock 2.3 to 12.5 ps before the top's mean at the slow corner and within 2.2 ps of it at the
fast corner.
