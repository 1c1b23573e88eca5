Top run 4: scan enable left free in the flow
============================================

The slice's flow leaves ``scan_en`` free in its functional constraints, so that the shift
paths get hold repair. Run top-4 tried the same at the top. In functional mode the scan
ports keep a budget of 560 ps, so ``scan_en`` became a timed input with about 10,000 scan
enables and 40 clock gates behind it, spread over 440 um of the strip.

Worst paths of run 4 (slow corner, ideal clock, placement parasitics)::

  scan_en (in)                              560.0 input delay
  ... 12 buffers across the top region       458.2
  u_queue.g_entry[1].stored[49]/SE                          slack -154.1

  7,912 endpoints missed, TNS -308.5 ns

Setup repair spent about 1,000 um2 on the enable tree and still missed by 154 ps, since
no tree of that size reaches the far end of the strip within 530 ps.

Fix
---

``scan_en`` is held low again by case analysis in the flow's functional constraints. It is
static in functional operation and in shift runs at 10 ns, so the 560 ps budget has no
path to time. The hold checks from each flop to the next one's SI that the cell library
states without a condition on SE stay in the analysis. Those that depend on SE, and the
hold repair of the shift mode, are left to the clock tree stage, with the shift constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - top-4
     - -154.1
     - -308,502
     - +17.2
     - 38,464
     - 7,327
   * - top-5
     - +48.2
     - 0
     - +18.1
     - 37,679
     - 6,297

Not checked: shift-mode hold, which needs the clock tree.
