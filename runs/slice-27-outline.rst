Slice run 27: the outline re-derived at 53% of the frozen netlist
==================================================================

The slice of release 1.1 filled 62.4% of its 149.04 x 114.48 um outline at RTL freeze,
since the outline dated from the netlist before the narrowed reads. Its routed reports
showed where room was short. Global routing ended with 2,415 gcell edges over capacity, and
1,810 of them were horizontal. Of those, 1,667 lay in the 30 um of rows above the way
macros, the only place where wires cross between channels below M5, since the macros block
M1 to M4. The placed density was 57% in the rows above the macros and in the middle
channel, and 27% and 34% in the west and east channels.

``floorplan.py derive`` now derives the outline from the frozen netlist: 4,948 um2 of cells
with scan flops counted, 5,618 um2 of macros and 74 um2 of taps (release 1.1's count) at
53% need 20,076 um2. The height takes 41 um of rows above the macros in place of 30, and
the width follows at 160.272 um. The outer channels keep 16.416 um and the middle channel
takes the rest, 60.56 um in place of 49.33 um. The placement density stays 0.60, since
runs 4 to 7 showed that density moves congestion about rather than curing it.

Run 27 is ``make slice-place`` and ``make slice-final`` of commit ``fff6465`` at 8 threads,
judged against ``make slice-place`` of release 1.1's commit ``181a8f9`` (3 threads) and the
routed slice of run release-1.1.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              333888        107107           32.08%             1 /  0 / 11
   M3              493069        231986           47.05%             0 /  1 / 18
   M4              368998        195170           52.89%             1 /  0 / 24
   M5              490064        153047           31.23%             0 /  1 / 13
   Total          1686019        687310           40.77%             2 /  2 / 66

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 27
   * - outline
     - 149.040 x 114.480 um
     - 160.272 x 125.280 um
   * - placed: setup slack, cells, cell area
     - +58.8 ps, 28,443, 5,214.5 um2
     - +56.7 ps, 28,435, 5,214.6 um2
   * - placed: SLVT share
     - 6.8%
     - 5.3%
   * - trial global route after placement, edges over
     - 1,237
     - 24
   * - utilization placed (floorplan check)
     - 64.2%
     - 54.6%
   * - global route, edges over (M2, M3, M4, M5)
     - 2,415 (672, 316, 1,138, 289)
     - 66 (11, 18, 24, 13)
   * - routed: setup at SS, hold at FF (sign-off)
     - +45.4, +10.6 ps
     - +67.1, +10.4 ps
   * - setup repair cells, share of placed
     - 4,741, 13.9%
     - 4,206, 12.4%
   * - hold buffers, taps
     - 1,719, 2,540
     - 1,624, 2,953
   * - wire length, static drop (VSS)
     - 401,639 um, 0.36%
     - 395,210 um, 0.31%
   * - utilization routed (sign-off)
     - 66.6%
     - 56.2%

At placement the two outlines come out alike in slack, cells and area. The repair after
placement builds the buffer trees of the 18 nets that load up to 256 register pins each, the
set selects of the partial tags and update order among them, and their size follows from the
loads, not from the room. The room shows after routing: setup repair added 535 fewer cells
(11%), since the repairs on global-route parasitics no longer chase detours around crowded
edges, and setup slack rose by 21.7 ps.

The whole sign-off of this layout passed every check but ``record``, which failed on the
die and core areas that the old outline had recorded, and then passed again with
``--record`` (28 checks). Flat timing of the strip built on it (run top-25) showed that the
end slices' eviction outputs take more than their budget outside the slice, and the slice was
laid out again with re-derived budgets (run slice-28).
