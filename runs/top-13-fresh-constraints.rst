Top run 13: constraints read afresh for the repairs after routing
=================================================================

Run top-12 ended with hold misses on input ports at both corners in the stage report, which
reads the project's constraints afresh on the extracted layout, as sign-off does::

  6_final func slow setup 16.6 hold -28.3 tns 0.0 ps
  6_final func fast setup 218.9 hold -23.2 tns 0.0 ps

  scan_in[21] -> u_engine.g_index[31].read_stored[7]    slow  -28.3
  time_base[1] -> time_stage1[1]                         slow  -20.3

The repair on extracted wires after detailed routing saw none of them. With every net
extracted exactly it still read the layout as met::

  RCX-0910  Routed: setup slack 10.782, total 0.000, hold slack 7.297

Cause
-----

The stages after the clock tree read the constraints as the flow wrote them at the end of
the clock tree step. There the input and output delays are tied to the mean clock arrival
of that tree, before global routing, its repairs and the routed clock wires moved it. Read
afresh, the mean arrival at the slow corner is 334.8 ps, and the registers behind the scan
and time base inputs take the clock up to 70 ps after it, so their hold fails by up to
28 ps against the 0 ps input budget.

Fix
---

The global route and detailed route steps read the project's functional constraints afresh,
with ``clock_tree_built`` set, before their repairs (``top_global_route.tcl`` and
``top_detail_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ps)
     - TNS (ps)
     - Hold, slow / fast (ps)
     - Global route over capacity (tracks)
     - Markers
   * - top-12
     - +16.6
     - 0
     - -28.3 / -23.2
     - 41
     - 0
   * - top-13
     - -73.9
     - -455
     - -22.8 / -14.3
     - 74
     - 0

Hold improved at both corners, and setup now fails on the slices' scan outputs:
``u_slice1/scan_out[1]`` to ``scan_out[5]`` misses by 73.9 ps at the slow corner, against
its 560 ps output budget. The slice's own arc from ``clk`` to that pin is 668 ps, its driver
leaves 362 ps of slew where the view allows 320, and the repairs moved the slice's clock pin
from 161 ps to 88 ps to mend hold elsewhere. The worst hold paths left are
``time_stage2[19]`` to ``u_queue.add_partial[147]`` (-22.8 ps, slow) and the time base
inputs (-20.3 ps, slow). Both runs were left for sign-off to judge; the whole run on run
top-13 was still waiting for the slice's run when this record was written.
