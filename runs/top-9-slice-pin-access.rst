Top run 9: shorts at the slices' descriptor pins
================================================

Runs top-8 and top-9 routed with two shorts left on M6, each between two neighbouring
descriptor nets at the north edge of a slice, which ``finish_route`` and a further detailed
route did not mend. Extraction refuses a layout with shorts, so the final report and the
GDS stopped::

  Short  net:net303 net:net305  (87.970, 118.720) - (87.971, 118.752) on Layer M6
  Short  net:net517 net:net518  (498.293, 118.720) - (498.371, 118.752) on Layer M6
  RCX-0577  4 faults of the layout; no parasitics are kept.

Cause
-----

The slice's abstract obstructs M1 to M5 with one rectangle over the whole slice that
reaches 23 nm beyond its north and south edges (0, -0.023 to 149.04, 114.503). The descriptor
pins are M5 shapes at the north edge inside that rectangle, so the router can't leave a pin
on M5 and lands a via from M6 on each one. There is one M6 track over the pins, and with
pins 0.384 um apart two neighbours' landing pads met on it twice.

Fix
---

A copy of the placed abstract with the M5 obstruction cut back to 114.1 um (under the pins)
and the M4 obstruction to 148.6 um (the east pins), both ending at the outline, routed with
no marker. That copy was used only to take the top through to GDS in a trial. The slice's
routed abstract has to leave its pins a way out in the same manner. Until it does, the top's
final pass on it stops at extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice abstract
     - Markers after routing
   * - top-9
     - placed, obstruction over the pins
     - 4 (2 shorts)
   * - top-10
     - placed, obstruction cut back (trial copy)
     - 0
