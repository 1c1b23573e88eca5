Slice runs 10 and 11: a first clock tree
========================================

The placement target is met, but the margin that the clock tree leaves was unknown. Two
trial runs built the tree on the placement of run 9 (RTL of 23:13) in a scratch copy,
and were timed at both corners with propagated clocks and placement parasitics.

The tree has 4,666 sinks, 243 buffers in up to 8 levels, 302 to 317 ps of insertion
delay and 14 ps of skew.

With the stock repair after the tree (run 10), six outputs missed setup by up to 9 ps
(``drop_packets[10]`` -9.2 ps) and the repair inserted 3,714 hold buffers. The port
delays still counted from the ideal clock edge, so every output lost the 310 ps of
insertion delay and every input gained it. The flow must read the constraints again once
the tree exists, with ``clock_tree_built`` set, so that the budgets count from the
registers' mean arrival.

``flow/scripts/cts_budgets.tcl`` does that in POST_CTS_TCL, with the stock repair turned
off (SKIP_CTS_REPAIR_TIMING), and then repairs setup and hold (10 ps hold margin).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ps)
     - TNS (ps)
     - Hold, fast (ps)
     - Hold buffers
   * - slice-10
     - -9.2
     - -25
     - +10.2
     - 3,714
   * - slice-11
     - +9.8
     - 0
     - +10.0
     - 918

The worst setup endpoint of run 11 is ``u_buffer.write_latency[1]``. The placement margin
of 56 ps shrank to 10 ps on the tree. Not checked: routing, extracted parasitics, and the
shift mode on the tree.
