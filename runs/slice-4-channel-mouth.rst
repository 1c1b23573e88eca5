Slice runs 4 to 7: congestion at the mouth of the middle channel
================================================================

Run 4 met setup (+73.7 ps), but its trial global route after placement (M2 to M5, the
flow's 0.25 layer adjustment) left 465 gcell edges over capacity by 665 tracks in all,
every one with free tracks beside it. 91% of those edges lay between y = 60 and 95 um,
at the mouth of the middle channel, where the pins of ways 1 and 2, the logic of the
channel and the rows above the macros meet. The placement picture showed the west and
east channels, 19.9 um each, nearly empty: the outer ways' write data and addresses come
from the shared S3 logic, and little else wants to sit beside their pins.

Two trials on the run-4 floorplan changed only the placement density, to tell crowding
from wire length. Spreading the cells (0.50) doubled the overflow and scattered it over
the slice, and packing them (0.70) kept all of it at the mouth. So the overflow is not a
matter of local cell density, but of too few vertical tracks across the mouth for the
wires that must cross it.

Fix
---

The free width now goes to the channels in shares of 1, 3 and 1 instead of 1, 2 and 1
(``CHANNEL_SHARES`` in ``flow/floorplan.py``): the middle channel grows from 39.8 to
47.5 um, so its mouth has a fifth more vertical tracks, and the outer channels keep
15.8 um, above the 14 um under which rows beside a macro get no taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Edges over
     - Tracks over
     - Share at the mouth
   * - slice-4
     - shares 1:2:1, density 0.60
     - +73.7
     - 465
     - 665
     - 91%
   * - slice-5
     - density 0.50
     - +53.5
     - 853
     - 1,410
     - 42%
   * - slice-6
     - density 0.70
     - +49.8
     - 554
     - 763
     - 99%
   * - slice-7
     - shares 1:3:1, density 0.60
     - +64.1
     - 25
     - 26
     - 100%

All four used the same netlist (RTL of 22:55). The outer ways' pins move 4 um further
from the middle, which shows in none of the worst paths of run 7 (write buffer latency
counters, +64 ps). Not checked: detailed routing, which is where the mouth will be
judged.
