Top run 26: the strip on the slice of run 28, with 12 ps of hold in hand
==========================================================================

This top was not released: the slice of run 28 did not take the late change (see that
run's record), and the release is built on the slice of run 27 (run top-27).

Run 26 places and routes the top again on the slice of run 28 (new descriptor and eviction
budgets), with the repair on extracted wires keeping 12 ps of hold in hand in place of 5 ps
(``make top-slice-views`` and ``make top-signoff-build`` of commit ``8cba2d5``, 8 threads).
Its whole sign-off with ``--record`` ended SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 25
     - Run 26
   * - setup at SS, functional
     - +47.9 ps
     - +84.3 ps
   * - hold at FF, SS
     - -1.2, +7.1 ps
     - +14.2, +35.8 ps
   * - shift setup at SS; ``scan_enable`` setup at SS
     - +4,523.5; +4,140.5 ps
     - +4,206.9; +3,894.2 ps
   * - static drop, VDD and VSS
     - 1.14%, 1.05%
     - 1.14%, 1.03%
   * - clock skew, port skew, clock slew at TT
     - 40.7, 21.7 ps, not read
     - 34.3, 20.1, 25.1 ps
   * - placed cells, cell area, wire length
     - 42,714, 7,206.4 um2, 494,129 um
     - 44,587, 7,104.4 um2, 498,038 um
   * - power
     - 162.9 mW
     - 160.6 mW

The router's final report read +73.9 ps of setup and +14.5 ps of hold at the fast corner, and
sign-off +84.3 and +14.2 ps: with 12 ps in hand, the 7.6 ps by which sign-off read the line
buffer's write data worse no longer leaves a miss.

Flat timing of both levels (``make flat-timing``) met setup by +71.6 ps and hold by +11.6 ps
in the functional mode. The slice boundaries, by port group, with the share of the worst path
outside the slice at the slow corner:

.. code-block:: text

   # block    ports        slack_ps outside_ps  path
     u_slice0 descriptors      95.6      551.5  desc0_valid to u_slice0/u_lookup.u_s1_gate.u_icg/ENA
     u_slice0 controls        208.1      171.9  rst_n to u_slice0/rst_q$_DFF_P_/D
     u_slice0 evictions       323.2      519.9  u_slice0/u_fifo.entry_valid[0]$_SDFF_PP0_/QN to g_evict[0]...
     u_slice0 events          320.9      389.3  u_slice0/u_update.evict_record[89]$_DFF_P_/QN to u_registers...
     u_slice1 descriptors      88.8      558.8  desc1_valid to u_slice1/u_lookup.u_s1_gate.u_icg/ENA
     u_slice2 controls        282.3      303.9  g_evict[2].u_buffer.in_ready$_DFF_P_/QN to u_slice2/...
     u_slice3 evictions       246.6      603.5  u_slice3/u_fifo.g_entry[0].entry_q[55]$_DFFE_PP_/QN to g_evict[3]...
     u_slice3 events          326.1      378.4  u_slice3/u_update.evict_record[82]$_DFF_P_/QN to u_registers...

Evictions (603.5 ps at most against 640), controls (303.9 against 448) and events (389.3
against 560) stay within their budgets. The descriptors do not: 550.8 to 558.8 ps against
540. On ``desc0_valid`` the top's budget counts from a reference register that takes the
clock 39 ps after the top's mean, and the port buffer and a hold buffer, both ``HB1xp67``
delay cells (66 ps together), stand between the die pin and the slice pin. The slice alone is therefore timed 19 ps kinder
than the strip on those pins. Flat timing meets them by +88.8 ps or more, and the miss is
listed in the slice implementation note and the README. A budget of 580 ps would cover it;
it was not laid out, since each new budget takes both levels through layout and sign-off
again.

``scan_en`` reached all 34,220 SE pins of the slices (setup +4,117.6 ps, hold +375.5 ps) and
arrived at the slices' pins up to 5,177.3 ps after their registers' mean clock (slice 3),
within the 7 ns budget, through 10 to 14 of the top's cells. In flat timing the slices'
registers take the clock 1.6 ps before to 4.7 ps after the top's mean at the slow corner, and
7.2 ps before to 5.3 ps after it at the fast corner.
