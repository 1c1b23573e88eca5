Slice run 15: descriptor pins on the supply straps
==================================================

Run 15 routed the clock tree of run 14 (``make slice-route``) and wrote the GDS
(``make slice-final``). Global routing ended with no edge short of tracks (15 gcell
edges over the adjusted capacity, all with free tracks, the tightest at 82.1, 77.5 um
above the middle channel's mouth). Antenna checks found nothing. Detailed routing closed
every marker but six, all alike::

  Violations left: 6 Metal Spacing on M5.
    1 at ( 59.90 114.23 ) - ( 59.93 114.29 ): pins or wires hemmed in by obstructions or supply wires
  violation type: Metal Spacing
        srcs: net:desc_data[9] net:VDD

The descriptor pins stand on M5 at the north edge, 0.384 um apart, and the M5 supply
straps came every 5.4 um in VDD and VSS pairs 0.072 um apart. The two pitches differ, so
every fourteenth pin or so fell on or beside a strap: ``desc_data[9]`` at x = 59.916 um
lies inside the VDD strap from 59.832 to 59.952 um. No routing can mend that. The
placed database already had the overlap, and only the router saw it.

The grid now follows the pins. ``flow/scripts/pdn.tcl`` puts VDD and VSS straps of
0.12 um alternately every seven pin pitches (2.688 um), each centred between two
descriptor pins, reading the first pin and the pitch from the floorplan data. A pair of
straps in 5.376 um keeps the metal of the old pair in 5.4 um. The pin plan and the top's
pins are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - M5 straps
     - pairs every 5.4 um
     - alternate every 2.688 um
   * - router markers after detailed routing
     - 6 (M5 spacing, pin to strap)
     - 0
