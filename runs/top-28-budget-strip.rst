Top run 28: the strip on the slice of the new budgets
=====================================================

Run 28 routes the top again on the slice of run 30, whose port budgets come from flat timing of
release 1.2's strip (``make signoff`` of commit ``bea7a9a`` with ``--record``, 8 threads; the
top's own constraints and scripts are unchanged). Its whole sign-off ended SIGNOFF PASS with 29
checks, and so did the revised top's, but for the listed write-latency goal.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 27 (release 1.2)
     - Run 28
   * - setup at SS, functional
     - +42.3 ps
     - +107.8 ps
   * - hold at FF, SS
     - +14.7, +26.3 ps
     - +14.2, +35.9 ps
   * - static drop, worst rail
     - 1.14%
     - 1.15%
   * - placed cells, cell area
     - 44,013, 7,278.7 um2
     - 44,674, 7,138.1 um2
   * - global route, edges over
     - 110
     - 95 (M6)

The top's worst path in run 27 ran inside the queue, from ``u_queue.in_flight[13]`` to
``drain_address[34]`` (+42.3 ps). In run 28 the worst is the queue macro's own path from and
to ``u_queue.u_ram.g_part[0]`` (+107.8 ps), and the queue's age rows to ``drain_address``
read +121.9 ps. None of them passes a slice port. The top's constraints and scripts did not
change, so the gain comes from a different placement and repair of the top around the new
slice abstract and views; which input moved those paths was not traced.

Flat timing and the budgets
---------------------------

Flat timing of the strip met setup by +26.8 ps and hold by +10.1 ps (release 1.2: +28.4 and
+10.7 ps). The own checks read every slice port group of this strip against the new budgets:

.. list-table::
   :header-rows: 1

   * - Ports (func, slow)
     - Budget
     - Largest share, slice
     - Margin
   * - descriptors
     - 590
     - 545.3, slice 2
     - 44.7
   * - controls
     - 680
     - 576.8, slice 0
     - 103.2
   * - evictions
     - 660
     - 548.3, slice 3
     - 111.7
   * - ``scan_in``
     - 850
     - 720.0, slice 2
     - 130.0
   * - ``scan_out``
     - 760
     - 726.1, slice 3
     - 33.9

All values are in ps. Every maximum of every group passes in all three modes. One minimum does
not: ``flush_busy`` of slice 2 leaves the slice at -25.6 ps at the fast corner, against its
minimum of -20 ps, which was derived from release 1.2's strip, where it read -4.5 ps. The slice
alone is therefore timed 5.6 ps kinder for hold on that one output than the strip. The miss is
listed as ``flush_busy_hold_budget``. Mending it needs the slice laid out again with a lower
minimum, or a hold delay on the top's side of that path, and so the whole sign-off again; that
did not fit this release.

The first run of the own checks also stopped on the ``scan_en`` delivery check, whose reader of
the slice's constraints did not take a negative minimum. The reader was mended (commit
``fc3c307``) and the checks passed on this strip with the one listed miss.
