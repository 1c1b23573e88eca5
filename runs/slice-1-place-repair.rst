Slice run 1 and 2: setup repair after placement
===============================================

The first placement of the slice, from a draft of the RTL (17,900 to 19,200 cells), missed
the slow corner by 86 ps. All 47 failing endpoints were data pins of the way macros, most
of them ``wd_in`` of ways 0 and 3, whose pins face the outer channels.

Worst path of run 1 (slow corner, ideal clock, placement parasitics)::

  u_lookup.s1_fingerprint[5]/QN           68.8    68.8
  ... way choice and write buffer select  703.0
  _26266_/Y (AO32x2_ASAP7_75t_L)           79.4   852.0
  load_slew3174/Y (BUFx3_ASAP7_75t_R)      88.8   940.8
  load_slew3175/Y (BUFx3_ASAP7_75t_R)      82.1  1022.9
  rebuffer2833, rebuffer2834 (INVx2)       95.9  1118.8
  g_way[3].u_ram.u_macro/wd_in[28]                1125.9   slack -86.0

Cause
-----

The stock placement stage repairs only slew and capacitance. Its buffers on the write
data nets, which run about 55 um from the shared S3 logic in the middle of the slice to
the pins of ways 0 and 3, stayed at minimum size and RVT, and cost 171 ps in two stages.
The placement picture shows the outer channels nearly empty, since nothing but the
write data and the addresses of the outer ways needs them.

Fix
---

``flow/scripts/place_repair.tcl`` runs one setup repair on placement parasitics after
detailed placement, then legalizes again (POST_DETAIL_PLACE_TCL).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - Cells
     - Cell area (um2)
     - SLVT
   * - slice-1
     - -86.0
     - -1323
     - 47
     - 21,654
     - 3,342
     - 9.1%
   * - slice-2
     - +61.7
     - 0
     - 0
     - 19,976
     - 3,234
     - 6.2%

The repair removed 522 buffers, inserted 197, and resized 11,272 cells (5,272 of them
to another threshold). Run 2 also took a newer RTL draft (17,898 cells from synthesis
against 19,200), so part of the change in cells is the RTL's. The worst paths of run 2
end at ``write_latency``, ``s3_saturate`` and ``s3_age_ge`` with 62 to 70 ps to spare.

Not checked: hold and the clock tree (placement runs with ideal clocks), and routing.
The trial global route after placement left 126 gcell edges over capacity by 130 tracks
in all, every one with free tracks beside it, between y = 68 and 84 um at the mouths of
the middle channel, where the pins of ways 1 and 2 face each other.
