Top run 7: supply strap spacing and pins on the M5 straps
=========================================================

With the crosstalk buffering off, the top routed in under a minute of detailed routing, and
the router left 70 markers. Sixty-six of them were ``Metal Spacing`` and none came from the
signal routing itself::

  violation type: Metal Spacing  srcs: net:VDD net:VSS  (0.0, 4.8) - (754.272, 5.2) on Layer M8
  violation type: Metal Spacing  srcs: net:VDD net:VSS  (4.8, -0.009) - (5.2, 123.129) on Layer M9
  violation type: Metal Spacing  srcs: net:desc0_data[10] net:VDD          on Layer M5
  violation type: Metal Spacing  srcs: net:export_data[64] net:VDD         on Layer M5

Cause
-----

- The M8 and M9 straps are 1.6 um wide with 0.4 um between the VDD and the VSS strap. The
  technology LEF asks 1.0 um beside metal over 1 um wide on a run over 1.8 um.
- The top's M5 straps reach the north and south edges, where 24 of the descriptor, memory
  and scan pins (and one wire) stood within 0.072 um of a strap.

Fix
---

- ``top_pdn.tcl`` gives the M8 and M9 straps 1.0 um of spacing.
- ``top_pdn_pins.tcl`` (after the grid) moves every M5 pin that is closer than 0.072 um to a
  strap onto the nearest free track beyond it. It moved 30 pins. The descriptor pins stay
  within a few tracks of the slice pin that each feeds, and the floorplan check passes.
- The router's last markers are mended by ``finish_route`` after detailed routing
  (``tools/finish_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after detailed routing
     - Supply spacing
     - Pins against M5 straps
   * - top-7
     - 70
     - 41
     - 25
   * - top-8
     - 5
     - 0
     - 0

The five markers left in run top-8 are the subject of run top-9.
