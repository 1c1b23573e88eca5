Slice run 16: first full sign-off of the routed slice
=====================================================

Run 16 rebuilt the slice from the RTL of 23:29 with the straps of run 15 moved off the
descriptor pins (``runs/slice-15-strap-pins.rst``) and the way macro clocks on buffers of
their own, through ``make slice-place slice-views slice-abstract``, and was judged with
``signoff run signoff/flow_slice.toml --out build/signoff_slice``.

Two faults from the run 15 layout were mended before it:

- A sign-off run on run 15, stopped during its DRC, failed ``structure`` on the reserved
  descriptor bits, which the specification says are never read::

    FAIL  structure    5 of 6 items passed, 89 s
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": desc_data[88], ...

  ``signoff/flow_slice.toml`` now lists ``desc_data[88]`` to ``desc_data[95]`` under
  ``[[allow]]`` with that reason.
- Its timing views showed clock edges of 116 ps at the typical corner on the 37
  registers of the three leaves that also drove a macro clock pin (``clknet_leaf_45_clk``
  with ways 0 and 1, 51 and 53), against the 60 ps that sign-off allows on ASAP7. Each
  macro now has its own buffer, a twin of the nearest leaf buffer on the same input net.
  The clock slew at the registers fell to 33 ps, and the hold buffers of the clock tree
  stage from 2,484 to 1,754.

The full run ended::

  PASS  slack        36 of 36 items passed, 397 s
  PASS  clocks       10 of 10 items passed, 926 s
  PASS  routing      6 of 6 items passed, 680 s
  PASS  drc          3 of 3 items passed, 1482 s
        note: 13804 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 168 s
  PASS  ir           2 of 2 items passed, 1586 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for flow_slice: run once with --record, and commit it
  SIGNOFF FAIL flow_slice (not signed off): 27 passed; failed: record

The only failure was the missing row of recorded figures. A second full run with
``--record`` on the same layout wrote ``runs/signoff.csv`` and ended::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flow_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - setup, functional, slow corner (ps)
     - +31.9
     - +44.3
   * - hold, functional, fast corner (ps)
     - +10.1
     - +9.3
   * - setup, shift, slow corner (ns)
     - +5.440
     - +5.436
   * - clock slew at registers, typical (ps)
     - 116
     - 33
   * - clock skew, port skew (ps)
     - not read
     - 22.4, 12.2
   * - mean clock arrival, slow and fast (ps)
     - not read
     - 349, 193
   * - router markers
     - 6
     - 0
   * - static drop, VDD (mV, %)
     - not run
     - 2.51, 0.36
   * - power, workload (mW)
     - not run
     - 27.9 (22.2 in the way macros)
   * - cells, cell area (um2)
     - 24,685, 3,844
     - 24,007, 3,786

The worst setup path runs from the read data of way 1 through the S2 compare to
``u_update.s3_saturate[1]`` (+44.3 ps), and the next four also start at a way macro.
These rest on the macro's typical-only view with a 10% derate, so they are estimates.
The worst hold paths are short register-to-register paths in the write buffer
(``u_buffer.forward_record[254]`` to ``u_buffer.g_entry[3].record_q[126]``, +9.3 ps at
the fast corner), just under the 10 ps that repair keeps in hand. The drop includes the 3 mW a macro that the limits give, and comes
from a workload run without cell delays, so glitch power is not counted.

After the run the routed LEF was written again from the same database with the
obstructions opened within 1 um of the outline, because the top could not reach the
descriptor pins through an obstruction over the whole slice. The Liberty views did not
change. Not judged by the slice's sign-off, and seen only at the top: ``scan_out[1]``
drives 39 fF inside the slice through a shared slew buffer, and reads 362 ps of slew at
the top against the view's 320 ps limit.
