Top run 11: first full pass on the routed slice
===============================================

The routed slice's views took the top through placement, the clock tree, routing and the
GDS merge, with the slice's abstract written from its final database so that its edge pins
keep their surroundings (``make top-slice-views``). Detailed routing ended with no marker.
The slices' clock pins are driven early by the tree inside them (320 to 400 ps at the slow
corner in their views), as intended.

Figures of the final report (``6_final_func.txt``, ``6_final_shift.txt``), with the
platform's extraction::

  6_final func slow setup -36.7 hold -40.2 tns -174.7 ps
  6_final func fast setup 193.6 hold -21.3 tns 0.0 ps
  6_final shift slow setup 4877.1 hold -40.2 tns 0.0 ps

The flow's own drop analysis, with every M9 strap fed, read 12.7% at worst against 0.6% on
average. A voltage file put the worst on the three queue macros (0.628 V of 0.7 V at
``u_queue.u_ram.g_part[1].u_macro``), and the next worst on the bottom row beside the line
buffer's west edge (0.677 V)::

  u_queue.u_ram.g_part\[1\].u_macro,VDD,M1,380.1760,82.9440,0.628085
  u_queue.u_ram.g_part\[0\].u_macro,VDD,M1,380.1760,64.1760,0.634713

Cause
-----

A queue macro is 6.08 um wide, and its supply pins are M4 bars across it. Only the top's
M5 straps at 5.4 um cross them, one pair at most over each macro, so each macro's current
went through a few vias.

Fix
---

The queue macros get a macro grid of their own with M5 straps every 1.35 um, joined to the
M4 bars below and to the M6 straps above (``top_pdn.tcl``). The line buffer keeps the top's
pitch, because the AXI pins under it leave on M5. Run top-12 is the pass with that grid.

Left open from this run:

- Hold at the slow corner on the time base inputs (-40.2 ps): their first registers sit
  77 ps after the mean clock arrival that the input budget counts from.
- Setup on the slices' scan outputs (-36.7 ps at ``scan_out[5]``).
- 24 pins over their slew limit, among them every slice's ``scan_out[1]`` (362 ps against
  320 ps in the slice's view).
