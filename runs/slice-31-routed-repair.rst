Slice run 31: the mended RTL, and a repair after detailed routing
=================================================================

The slice was laid out again from synthesis on the RTL with the scanner's claim on FIFO
places (commit ``3f0941f``), with ``make signoff`` at 7 threads in a clone of the working
tree. Synthesis gave 24,720 cells, 8,282 of them registers (one more than before, the S1
flag of a scanner operation), and met 1,119.9 ps with 3 ps to spare on its estimate. The
router ended with no marker. Sign-off then failed on one endpoint:

.. code-block:: text

   FAIL  slack        48 of 54 items passed
           fail hold/func/FF: -0.006925 ns (at least 0), scan_in[0] to u_state.g_set[5].order_q[1]$_DFF_P_/SI; 1 of 17390 endpoints miss
           fail hold/func/TT: -0.001108 ns (at least 0), scan_in[0] to u_state.g_set[5].order_q[1]$_DFF_P_/SI; 1 of 17390 endpoints miss

with the same miss in shift and ``scan_enable`` mode, and the same in the revised slice
(-6.6 ps), which the ECO takes from this layout.

Cause
-----

The flop is the first of chain 0. The repair after global routing left its hold 1.2 ps over
zero on estimates and stopped ("Unable to repair all hold checks within margin"), and the
extracted wires took 8 ps more. The flop's clock arrives 30 ps after the slice's mean at the
fast corner (0.205 against 0.175 ns) and 60 ps before it at the slow one (0.307 against
0.368 ns), while the scan input's budget is 850 ps late and 0 ps early against that mean. A
trial session on the global route read the path's setup at the slow corner at +39 ps, so
the input has little room either way, and no repair on estimates holds it. The slice's flow
had no repair after detailed routing, where the top has one.

Fix
---

The slice's flow reads its constraints afresh before detailed routing, with the port delays
tied to the routed tree's mean arrival as sign-off ties them, and runs the top's closing
script after it: the router's markers, then setup and hold at both corners on extracted
wires, hold with 12 ps in hand (commit ``1a8f520``).

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 36.142, total 0.000, hold slack -3.107, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 330 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 1.427, total 0.000, hold slack 14.720, pins at or over limits 0.

.. list-table:: Sign-off's slack check, base slice
   :header-rows: 1

   * - Figure
     - Run 31, no repair after routing
     - With the repair
   * - setup at SS, functional
     - +34.4 ps
     - +3.2 ps, scan_in[0] to that flop
   * - hold at FF
     - -6.9 ps
     - +14.4 ps
   * - hold at TT
     - -1.1 ps
     - +19.7 ps
   * - slack items
     - 48 of 54
     - 54 of 54
   * - placed cells, cell area
     - 31,327, 5,560.6 um2
     - 31,657, 5,577.1 um2

The repair runs the same at 4 and 8 threads (the same route log figures, from the same
synthesis and floorplan). The column with the repair is the slice of run clean-4, which
sign-off passed with 28 checks. It spends the scan input's setup for its hold: the slice's four worst
setup paths at the slow corner are the four scan inputs (+3.2 to +26.5 ps).
