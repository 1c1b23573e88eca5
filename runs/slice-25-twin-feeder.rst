Slice run 25: the narrowed reads in the fixed outline, and a macro twin's weak feeder
=====================================================================================

The first layout of the slice with narrowed way reads (RTL of ``239fd23``) routed clean in
the fixed 149.04 x 114.48 um outline, at 58.6% utilization by the floorplan step's count and
63% of the core once placed, with 0 router markers. The quick sign-off of its slack, clocks
and electrical checks failed one item:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.056504 ns (at most 0.055995),
        u_scanner.aging_index[5]$_SDFFE_PP0P_/CLK at 0.3904, mean 0.3339; 10 of 762 port registers over

The ten late port registers were the scanner's index registers, all on one leaf, 54 ps after
the port registers' mean, while every other port register lay within 20 ps of it. Their path
ran through ``clkbuf_7_12__f_clk``, a ``BUFx2`` that fed both that leaf and the clock buffer
that ``cts_budgets.tcl`` adds for way macro 3 as a twin of the nearest ungated leaf. The tree
builder had sized that feeder for one buffer; the twin doubled its load.

``cts_budgets.tcl`` now gives a feeder weaker than x6 a ``BUFx6f`` when it adds a twin beside
its leaf. Three of the four twins' feeders were ``BUFx2`` and were swapped.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, quick sign-off)
     - Before
     - After
   * - port skew
     - 56.5 ps (10 registers over 56.0)
     - 10.8 ps
   * - clock skew
     - 67.9 ps
     - 32.4 ps
   * - setup / hold (FF)
     - +42.3 / +10.5 ps
     - +45.4 / +10.6 ps

Placed cells by the step that made them (``scripts/cell_overhead.py``), after the fix:
23,841 logic cells of the 24,635 synthesized, 2,540 taps and end caps, 4,741 setup repair
cells, 1,719 hold buffers, 246 slew repair buffers, 738 clock tree cells, 320 port buffers
and 68 spares with their ties, 34,213 in all without fill. Setup repair is the largest class:
synthesis leaves the buffer trees of 18 nets that each load up to 256 register pins, the set
selects of the new state among them, to layout (its note FLOW-045), and the repairs build them.

Not run on this layout: the whole sign-off, which the clean ``make signoff`` that followed
made.
