Top run 6: buffering against crosstalk at global routing
=========================================================

The first pass of the new stages took the placed strip of run top-5's flow through the clock
tree and into global routing, on the placed slice's abstract. The first global route left
199 tracks over the adjusted capacity. The repair of slew and capacitance that follows it
then inserted 7,031 buffers, and the incremental route after it could not place them::

  repair_design  final | +0.8% | 5779 resized | 7031 buffers | 6213 nets repaired
  RSZ-9972  Found 5861 net(s) into or over blocks that need sharper edges.
  RSZ-9976  Among hardened blocks, switching neighbours may throw wires with edges over 71.263.
  GRT-0752  Incremental routing of 0 nets left an overflow of 13886.

Cause
-----

Of the 6,213 nets repaired, only 3 broke a slew limit. The rest were buffered by the
router's own cure against switching neighbours, which it applies to nets over and into
hardened blocks. No limit of the project asks for it, and the buffers filled the channels
and the top region. The run was stopped in the rerouting passes.

Fix
---

The cure is turned off before global routing (``tools/noise_cures.tcl``). The setting is
kept in the database for detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers from the repair after global route
     - Overflow after it (tracks)
   * - top-6
     - 7,031
     - 13,886, not converged
   * - top-7
     - 35
     - 184, then 142 after the last passes

Not checked in this run: detailed routing, timing on extracted wires.
