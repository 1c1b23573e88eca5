Top runs 1 and 2: scan ports and setup repair after placement
=============================================================

The first placement of the top took a draft slice abstract (146.4 by 114.5 um) and the top
RTL of that hour, synthesized to 36,499 cells. With every scan port on the west edge, as
the plan had it, the strip missed the slow corner by 447 ps. Of the 20 worst groups, 14
were scan paths in functional mode, where the scan ports keep a budget of 560 ps.

Worst paths of run 1 (slow corner, ideal clock, placement parasitics)::

  scan_in[12] (in)                         560.0 input delay
  ... 19 buffers over slices 0 to 2          719.1
  u_slice3/scan_in[0]                     1282.6 arrival
  library setup time (slice view)          213.4               slack -406.1

  u_registers.write_latency_stage[15] -> scan_out[22]          slack -392.4
  u_slice2 -> scan_out[9]                                       slack -338.9
  u_queue.head[0] -> u_engine.head_blocked                      slack -188.2

Cause
-----

A wire from the west edge to slice 3 runs about 620 um, three slice widths of it over
macros, where no repeater can stand. With the slice's own 213 ps from its scan pin to the
first flop, the 530 ps left after the input budget and the uncertainty can't be met. The
internal path from the queue's head pointer to the engine's in-flight compare was missed
because the stock placement stage repairs slew and capacitance only.

Fix
---

- The scan ports of each slice's four chains moved to the south edge, just beyond the
  slice's pin edge, a few microns from its scan pins. The top's own chains 16 to 22 come in
  on the south edge west of the memory pins. Only ``scan_en``, ``test_mode`` and the ring
  chain (on the 10 ns ``ring_clk``) stay on the west edge.
- ``make top-place`` runs the stock flow's setup repair after detailed placement
  (``place_repair_timing``) and reports on its result.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - top-1
     - -446.8
     - -6,129
     - +22.2
     - 42,859
     - 7,588
   * - top-2
     - +107.2
     - 0
     - +21.8
     - 41,920
     - 7,047

Run 2 also took a newer top RTL (35,414 cells from synthesis against 36,499), so the change
in cells is partly the RTL's. Its worst path runs from ``u_queue.head[2]`` to
``u_engine.head_blocked`` (+107 ps), the compare of the head's line index against the 128
lines in flight.

Not checked: hold with a clock tree, routing and congestion. Both runs rest on a draft
slice abstract, so the slices' own arcs at the boundary are estimates.
