Slice run 14: clock tree with the way macros on register leaves
===============================================================

Run 14 is the first clock tree in the slice's own flow, on the placement of run 13 (RTL
of 23:29), with ``make slice-cts``. Three things were new against the trial of runs 10
and 11:

- The four way macros' clock pins are taken off ``clk`` before the tree is built and
  joined to the nearest register leaf afterwards. Left on the clock, the tree builder
  puts macros on a branch of their own, which clocks them well ahead of the flops that
  feed and read them.
- The tree is built with a skew limit of 25 ps, under the 30 ps that sign-off allows
  between the registers on port paths. Without a limit the tree builder spends skew on
  setup slack.
- 34 spare gates with their own tie cells are placed around the centre of the S3
  registers (``u_update.*``, centre at 80.7, 65.0 um) before the tree, and are
  dont_touch.

The tree builder reported::

  [INFO CTS-0901]  Latency 325.5 - 341.5 ps, skew 16.0 ps, largest slew at a register 45.4 ps, wire 12611 um
  [WARNING CTS-0928] By the timer the registers of clk lie 68.1 ps apart, over all ways and edges, derates included.
  cts_budgets: g_way\[0\].u_ram.u_macro on clknet_leaf_45_clk
  cts_budgets: g_way\[3\].u_ram.u_macro on clknet_leaf_53_clk

After the constraints were read again on the tree, the worst setup endpoint before
repair was ``u_update.s3_saturate[0]`` at -37.6 ps (14 endpoints, the S3 loop), and
repair ended at +26.2 ps. Hold repair then found 1,149 endpoints, the worst
``aging_timeout_q[7]`` at -82.2 ps, and inserted 2,379 buffers. Most of them sit behind
the input ports. The inputs carry a minimum delay of 0 from the registers' mean clock
arrival, and with 5% early and late derates the registers' arrivals spread over 68 ps, so
every input needs about 70 to 80 ps of its own delay. The rest are on scan paths from a
flop's QN to the next flop's SI, which the flow times with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (trial)
     - Run 14
   * - insertion delay (ps)
     - 302 to 317
     - 325.5 to 341.5
   * - skew of the tree (ps)
     - 14
     - 16.0
   * - clock cells
     - 243
     - 270
   * - hold buffers
     - 918
     - 2,484
   * - setup, slow corner, placement parasitics (ps)
     - +9.8
     - +26.2
   * - hold, both corners (ps)
     - +10.0
     - +10.0

Not checked at this stage: routing and extracted parasitics. The hold buffer count is
high against run 11, which timed the port budgets from the ideal edge for hold. It is
left for sign-off to judge. The instance count rose from 23,582 to 26,345.
