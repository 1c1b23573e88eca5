Slice run 30: port budgets that the strip keeps, and the late change on them
============================================================================

Flat timing of release 1.2's strip, reported pin by pin on both edges, read five of the
slice's port groups past their budgets (descriptors, controls, evictions and both scan
ports), and in shift three more. The budgets were derived again from those shares with a
30 ps margin ("Slice implementation", "Port budgets"), and minimums below zero were given
where the strip's earliest arrival falls before a slice's mean clock (commit ``0eb2907``).
The slice was laid out again from synthesis with them (``make slice-final``, 8 threads).

The first layout lost the kept net
----------------------------------

The ECO stage on that first layout found no kept net ``u_update.close_record`` and compared
the whole slice: 198 endpoints changed, where the late change touches five. The net was
present after the floorplan and gone after placement's resize step, whose buffer removal had
merged it into another net. On the slices of runs 27 and 28 it had survived by chance. The
floorplan step now fails when the net is missing and marks it dont_touch (commit
``132a118``), and the slice was laid out again; the figures below are of that layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (release 1.2)
     - Run 30
   * - synthesized cells
     - 24,635
     - 24,400
   * - global route, edges over (M2, M3, M4, M5)
     - 66 (11, 18, 24, 13)
     - 265 (8, 113, 41, 103)
   * - routed: setup at SS, hold at SS and FF (sign-off)
     - +67.1, +23.4, +10.4 ps
     - +32.2, +10.3, +9.2 ps
   * - setup repair, hold repair, clock tree cells
     - 4,206, 1,624, 739
     - 4,246, 2,105, 598
   * - placed without fill, cell area
     - 33,895, 5,537.7 um2
     - 34,310, 5,556.3 um2
   * - utilization routed (sign-off), wire length, power
     - 56.2%, 395,210 um, 33.3 mW
     - 56.3%, 389,819 um, 33.2 mW
   * - static drop, clock skew, port skew
     - 0.31%, 29.2 ps, 18.5 ps
     - 0.22%, 24.8 ps, 16.1 ps

The wider budgets cost the slice 34.9 ps of setup slack at SS, and 481 more hold buffers
came with the minimums below zero; where they stand was not traced. Sign-off of the slice
with ``--record`` passed all 28 checks that apply to the base.

The late change on run 30
-------------------------

With every signature match proven, the ECO stage refused 18 matches on this slice and copied
43 cells. Repair on placement estimates then reached 10,377 nets of the routed slice, since it
worked on every path that read negative there, and the stage stopped on 11 pins over their
slew limit. With repair held to the new cells and their nets, the stage finished, proven
equal to the patched synthesis, but sign-off read -32.7 ps of setup at SS on the path from
``u_update.result_record[105]`` through the new cone of ``close_record`` to a way macro's
write data: the copy had replaced the old driver with three levels of the patched synthesis'
structure.

The stage now first tries each changed endpoint as its old value with one proven term
(commit ``e65f3c4``). All five endpoints take that form on this slice:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Form, proven
   * - ``close_record``
     - old driver OR ``closing``
   * - ``evict_record[136]`` D
     - old input OR ``closing``
   * - ``evict_record[137]`` D
     - old input AND NOT a patched net of depth 32
   * - ``event_saturation`` D
     - old input AND NOT ``closing``
   * - ``event_aging`` D
     - old input OR a patched net of depth 30

.. list-table::
   :header-rows: 1

   * - Figure
     - Cones copied, repair held
     - One term per endpoint
   * - cells added, removed, moved
     - 43, 18, 0
     - 15, 0, 0 (0.04% of 34,314)
   * - nets rerouted
     - 124
     - 29
   * - worst setup through the new cells, placed (estimate)
     - -15.7 ps, -5.0 after repair
     - +64.1 ps
   * - setup at SS (sign-off)
     - -32.7 ps
     - +32.2 ps, as the base
   * - endpoints proven after the edits, after routing
     - 1,825, 2,018
     - 777, 835

The revised slice passed sign-off with ``--record`` (29 checks, the frozen check among them),
and the final netlist is proven equal to the patched synthesis. Placed figures of the base
slice were not read separately in this run.
