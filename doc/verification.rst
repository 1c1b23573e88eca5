Verification checks of Cambrian-FC
===================================

Sign-off judges the testbench, coverage, mutants, equivalence, timing per level, the layout
and the decks. We add four short checks of our own for what it does not look at: a scan
shift through every chain of the netlists, a four-state run of the RTL after reset, timing
of the whole strip flat across the slice boundary, and the targets of the specification
that no sign-off check measures. ``make own-checks`` runs them in that order and stops at
the first failure, naming it. The tools behind each step are listed in ``tools/``.

The checks read the final views of both levels by default (the slice's ``final.v``,
``final.def`` and ``6_final.spef``, the top's ``6_final`` netlist, DEF and SPEF, and each
level's sign-off report). ``CHECK_STAGE=placed`` points them at the placed views instead.
The results below come from these sets of views. The routed trials were copied to
``build/checks/inputs`` before the runs, so that the flows could go on meanwhile:

- placed: the slice's ``placed.v`` of 23:33 and the top's ``3_place`` netlist of 00:09;
- first routed trial: the slice's final views of 01:29 and the top's of 01:58, the top
  placed on the placed slice's abstract;
- second routed trial: the slice's final views of 02:04 (run slice-16) with the top's of
  02:22, the top placed on the routed slice's abstract;
- third routed trial: the same slice with the top's views of 02:55 (run top-13);
- final views of the first freeze: the slice of run slice-23 (commit ``42475aa``) and the
  top of run top-24 (commit ``99c42c5``), both on the RTL of commit ``b3d1a47``, read in
  place;
- final views of the second freeze: run clean-3, the complete ``make signoff`` of commit
  ``8535114`` (RTL of ``239fd23``), whose last step runs these checks on its own views;
- current final views: run clean-4, the complete ``make signoff`` of commit ``08bc1a5``,
  checked again on the same layouts with commit ``879b86d``
  (``make own-checks`` and ``make own-checks-eco``).

Up to the first freeze none of them comes from a complete ``make signoff`` run. Those final
views were built stage by stage with the same targets.


Scan shift
----------

``tests/scan/scan_chains.py`` follows each chain in the netlist from ``scan_in[k]`` through
buffers, inverters and the SI pins of the scan flops to a ``scan_out`` port, entering the
slice netlist where a top-level chain reaches a slice instance. It counts the flops and the
inversions on the way, and compares the count with the stitch's own line for that chain in
the placement log. A fork, a break or a different count fails.

``tests/scan/scan_bench.py`` then writes a testbench that holds ``scan_en`` and
``test_mode`` high, runs both clocks at 10 ns and shifts a non-periodic pattern into every
chain at once, for the longest chain plus 96 cycles. It takes a chain's length as the
shortest delay at which every later bit of ``scan_out`` equals the input, inverted when
the traced path has an odd number of inversions. SDFH drives QN only, so a chain of 1,167
flops and two inverting buffers inverts once. The length must equal the stitched count.

The simulator runs the netlists from an unknown state with the kit's cell models and no
specify blocks. The kit ships RVT models only, so ``scripts/cell_models.py`` writes each
model again under the LVT and SLVT names at run time. The kit's own clock gate model served
(every gated flop shifted), so the hand-written one was not needed here.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Lengths (flops)
     - Result
     - Time
   * - placed slice (``placed.v`` of 23:33)
     - 4
     - 1,167 each
     - every chain intact, first known bit after exactly 1,167 edges
     - 3 s
   * - placed top with the placed slice linked into all four instances
     - 24
     - 16 x 1,167 through the slices, 1,409 or 1,410 (chains 16 to 22), 136 (chain 23)
     - every chain intact
     - 8 s
   * - routed slice of either trial, with its clock tree and hold buffers
     - 4
     - 1,167 each
     - every chain intact
     - 8 s
   * - routed top of either trial with its routed slice linked
     - 24
     - as on the placed views
     - every chain intact, each of the 10,002 scan flops of the top and 4,668 of each
       slice on a chain
     - 20 s

On the final views of run clean-4 (``make scan-check``, both revisions) the four slice chains
of 2,070 or 2,071 flops and the top's 24 chains (16 through the slices, 1,471 or 1,472 flops
in chains 16 to 22, 138 in chain 23) are intact, and every one of the top's 10,441 scan
flops and the slice's 8,282 is on a chain. The bench shifts for 2,167 cycles. Chains 16 to
22 grew with the drain rule's registers.

The trace also counts the scan flops of each level that are on no chain, which must be
none.

We saw it fail on a copy of the slice netlist in which the SI pin of the second flop of
chain 0 was moved to the chain's input net, so that the first flop is skipped. The trace
stopped with two chain sinks behind ``scan_in[0]`` and 1,167 of 4,668 scan flops on no
chain, and the simulation with the unchanged chain table found no delay at which chain 0
matched (length -1, exit 1).


Four-state reset
----------------

``tests/four_state/reset_x_tb.sv`` runs the RTL of the whole block with the macro models of
``tb/macros`` from an unknown start. Both reset pins fall from unknown before the first
edge of their clock, stay low for 20 ``clk`` cycles and rise. After reset every port takes
six descriptors into one set, so that two capacity evictions leave each slice, a ring read
of ``ID`` follows, and then a flush of every slice. A small far controller answers every
read (every fourth one with SLVERR, which sends the record out the export stream) and every
write.

From the second ``clk`` edge of the core reset (edge A+1, from which the ports are low) to
the end of the run (600 cycles), every sample at the falling edge must show known values on ``axi_arvalid``, ``axi_awvalid``,
``axi_wvalid``, ``axi_rready``, ``axi_bready`` and ``export_valid``, and on ``axi_arid``,
``axi_araddr``, ``axi_awid`` and ``axi_awaddr`` while their valid is high. ``ring_out_valid``
is sampled at every ``ring_clk`` edge from the first edge of the ring reset. The run also
fails unless reads, writes, exports and a ring response were all seen.

Result on the RTL of commit ``b3d1a47``: 598 ``clk`` and 66 ``ring_clk`` samples, 24 reads,
18 writes, 6 exports, 4 ring response words, nothing unknown, in under a second. Sampled
from the first edge of the core reset, as before that commit, ``axi_rready`` and
``export_valid`` are unknown after that edge, which the check reports as a failure.

We saw it fail on a copy of ``top_engine.sv`` without the reset of ``axi_arvalid``
(``make four-state-check CHECK_RTL=...`` with the copy in place of the file):
``axi_arvalid`` stayed unknown at every sample, no read was issued, and the run ended with
exit 1. A copy of ``top_ring_node.sv`` without the reset of ``ring_out_valid`` failed the
same way on every ring sample during the ring reset.

The check runs three cases, each a simulation of its own, and fails if any of them fails:

- ``both_clocks`` is the run above.
- ``ring_late`` releases the core while ``ring_clk`` is stopped and starts ``ring_clk`` 40
  ``clk`` cycles later, with the node still from its unknown start. It then reads back the
  reset values of the configuration registers, stops ``ring_clk`` at the edge at which the
  node raises a write of ``AGING_TIMEOUT``, pulls both pins low, releases the core again with
  ``ring_clk`` stopped and starts it 40 cycles later. The configuration must still hold its
  reset values before the traffic of the first case runs.
- ``ring_answer`` moves a core reset across a ring read of a counter in 28 steps of 2.9 ns.
  The node stores the answer at the ring edge at which its synchronizer shows the
  acknowledge. Since simulation orders that edge against the ``clk`` edge at which the reset
  clears the core, the case watches the core's answer registers instead, and fails when they
  change after the acknowledge has risen and before a store, or within one ``clk`` period
  after it.

Result on the RTL of commit ``3f0941f``: ``both_clocks`` as above, ``ring_late`` 1,840 ``clk`` and
193 ``ring_clk`` samples with nothing unknown, ``ring_answer`` 16 answers stored and no
change near a store. Run clean-4 gives the same counts in all three cases, on the base and
the revised RTL. On the RTL of release 1.3 ``ring_late`` failed (the stray write set
``AGING_TIMEOUT`` to 0x1234 after the second release) and ``ring_answer`` failed (the
answer changed 1.7 to 18.5 ns before the node stored it, and once 1.0 ns after).

Note that with a reset pin held low from time zero, without a falling edge, the first
sample showed ``axi_arvalid``, ``axi_rready`` and ``export_valid`` unknown. The reset
synchronizers assert on the pin's falling edge, which a simulator does not see at time
zero. This is a property of the simulation, not of the logic, so the testbench lets the
pins fall.

The top testbench had the same hazard in its two-state random starts. It set both pins low
at time zero, and at starts where they already held 0 the synchronizers cleared only at the
first clock edge, one edge later than "Resets" allows. From seeds 6, 11, 14, 17, 22 and 23
of ``+verilator+rand+reset+2`` every test then stopped at start-up, on AXI valid or ready
high at edge 3 or on a random word on ``ring_out`` at ring edge 4. The pins now start high
and fall at 0.1 ns, before the first edge of either clock. Both revisions then pass all 12
tests from seeds 1 to 24, all ones and zeros (288 runs a revision plus 24). A copy of the RTL
that clears one edge late failed 213 of 312 such runs. The change moves the random traffic
at most random starts, because the bench's draws and the simulator's random start share one
generator.


Flat timing
-----------

``scripts/flat_timing.tcl`` reads the top's netlist and the slice netlist, links the
strip flat, reads the top's SPEF and the slice's SPEF once for each instance
(``read_spef -path u_sliceN``), and applies the top's constraints of one mode. Each mode
and corner is a session of its own: setup at the slow corner and hold at the fast one, in
``func`` and ``shift``. With a clock tree the clocks are propagated and the port budgets
count from the registers' mean arrival. Each session writes the worst paths, the slack, the
clock latency and skew reports, and the clock arrival at every register of both levels.
It fails when a file is missing, when a slice instance links to no cells, when no SPEF is
given (unless the run is marked as a trial on placed views), or when a net that has a load
and is not driven by a tie cell has no parasitics. Tie nets are left out because they carry
a constant. One such net of the routed trial top is named ``net_scan_out_16_`` in the
netlist and ``scan_out[16]`` in the SPEF, and would otherwise stop the run.

The router's timer ran the four sessions in 37 s. OpenSTA gave the same slack and clock
latencies (within 0.3 ps) in 2.5 minutes a session.

.. list-table:: Trial on the placed views, no parasitics, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup at slow (ps)
     - Hold at fast (ps)
   * - ``func``
     - +116.5
     - -11.3 (TNS -332.9)
   * - ``shift``
     - +5,218.5
     - -11.3 (TNS -332.9)

These figures carry no wire delay and no clock tree, and the hold misses are those that the
tree step repairs. They show that the flat strip links and times. They are not a result.

.. list-table:: Routed trial views, SPEF of both levels, propagated clocks (about 75 s)
   :header-rows: 1

   * - Check
     - First trial (ps)
     - Second trial (ps)
     - Third trial (ps)
   * - ``func`` setup at slow
     - -197.2
     - +3.6
     - -12.8
   * - ``func`` hold at fast
     - +5.0
     - +9.3
     - +8.8
   * - ``shift`` setup at slow
     - +4,565.4
     - +4,552.4
     - +4,775.5
   * - ``shift`` hold at fast
     - +5.0
     - +9.3
     - +8.2

Every setup miss of the first trial was a scan output in functional mode, on chains that
pass through slices 0 to 2 (``scan_out[4]`` -197.2 ps, ``[0]`` -196.8, ``[2]`` -158.3,
``[6]`` -157.1, ``[9]`` -150.8, ``[5]`` -28.9, ``[1]`` -3.8 ps). On ``scan_out[4]`` the last
flop of a chain in slice 1 drove the slice's pin, a port buffer with 242 ps of wire to the
die pin, and then seven hold buffers (about 280 ps) in front of the pin, against the 560 ps
output budget counted from a register of slice 3. Timed alone, each level sees only its
half of this path. In the second trial the same ports have 17.7 ps or more, and the worst
path is inside the top (``u_queue.in_ready``, +3.6 ps). The worst hold path is the scan
input of a write buffer register in every slice (+9.3 ps). In the third trial the scan
outputs bind again: ``scan_out[5]`` misses by 12.8 ps, and ``[4]``, ``[0]`` and ``[8]``
meet by 1.3 ps or less.

On the final views of run clean-4 (``make flat-timing``, 6 sessions) every check passes:
``func`` setup +44.7 ps at slow and hold +14.3 ps at fast, ``shift`` and ``scan_enable``
setup +1,399.7 ps and hold +14.3 ps. The revised strip reads +21.1 ps of ``func`` setup,
+1,405.6 ps of ``shift`` setup and +14.3 ps of hold. The worst ``shift`` path runs from
``rst_n`` to ``axi_awvalid``, since the core reset synchronizer's output gates the port valids
and ``test_mode`` bypasses the synchronizer. The scan outputs no longer bind, since each
leaves its slice through a buffer at its pin and each of the top's scan outputs has one too.

We saw the script fail with the slice netlist left out (``u_slice0 has no cells``), with a
SPEF that does not exist, and with the routed slice SPEF read onto the placed slice netlist
(10,226 loaded nets without parasitics).

Two further sessions time the ``scan_enable`` mode, the top's shift constraints and then
``scan_enable.sdc``, at the slow and fast corners. In them the script times ``scan_en`` from
the top's port to the SE pin of every scan flop and clock gate in the four slices, and lists
for each slice and pin class the pins present, the pins reached and the worst slack, then
each slice's delivery: the arrival at the first cell behind the slice's ``scan_en`` pin less
the mean clock arrival at that slice's registers, which is where the slice's budget counts
from. A pin that no path reaches is written out by name.

Every session also writes ``MODE_CORNER.boundary``: for each slice and each group of ports
that the slice's budgets name, the worst slack, and the largest part outside the slice at the
slow corner (the smallest at the fast corner) over the group's pins, each pin timed through on
both edges from ``clk`` to ``clk``. The part outside is read against the slice's mean clock
arrival. For an input it runs to the first cell inside the slice, and for an output it is the
period and mean less the arrival at the last cell inside and less the slack (at the fast
corner the hold slack and mean less that arrival), so the slice's pin wire is counted
outside. A pin in no group, a group without pins and a path that crosses the boundary twice
stop the session.


Targets
-------

``scripts/check_targets.py`` holds the layouts to the targets that sign-off does not
measure:

- Utilization of the slice at RTL freeze: the synthesized slice, every flop counted at the
  area of its scan twin, with the taps and way macros of the layout, over the core, within
  0.5 points (the snapping of the outline) of 53%. The final utilization is printed beside
  it.
- Channels between slices 0 and 1 and between slices 2 and 3: 12 um or less.
- SLVT: 32% of the standard cells or less in the slice, in the top's own netlist, and in
  the strip with four slices.
- Flat timing: setup at slow and hold at fast, in all three modes, zero or better, from a
  run with SPEF and propagated clocks only.
- Slice port budgets: in every mode and slice, each group's largest share outside the slice
  no more than the smallest maximum delay of its ports in the slice's constraints, and its
  smallest share no less than their largest minimum delay. The constraints are read command
  by command, and a line or option the reader does not know fails the check. It was seen
  failing on a share raised past its budget, on a report cut short, on a constraint with an
  unknown option and on constraints with the scan output budgets removed.
- ``scan_en`` across the hierarchy: every SE pin of the slices' netlist reached from the top's
  port, with zero or more setup and hold slack, and each slice's delivery no later than the
  maximum input delay on ``scan_en`` that the slice's ``shift.sdc`` and ``scan_enable.sdc``
  give it. It was seen failing on a budget below the delivery, on a budget line it could not
  read, on a report with a slice row or a pin removed, on a pin made unreachable by a false
  path, on a report cut short or deleted, on a negative slack and on a missing delivery.
- Clock across the hierarchy: insertion delay of ``clk`` at the registers of the top and of
  each slice, and the skew over all of them, at both corners. The mean insertion of each
  slice's registers must stay within 30 ps of the top's, because both levels count their
  port budgets from their own mean arrival.
- Static IR drop: each level's figure from its sign-off report, 1.0% in the slice and 1.5%
  in the top, and their sum within 2.5%.

.. list-table:: Results
   :header-rows: 1

   * - Target
     - Placed views
     - Third routed trial
     - Final views
   * - slice utilization at RTL freeze
     - 52.9% (8,944 um2 of cells and macros, 74 um2 of taps, core 17,062 um2), pass
     - 52.9%, pass
     - 52.9%, pass (55.5% routed)
   * - channels
     - 11.664 um and 11.664 um, pass
     - 11.664 um and 11.664 um, pass
     - 11.664 um and 11.664 um, pass
   * - SLVT
     - slice 4.1%, top 4.7%, strip 4.2% (5,166 of 121,783 cells), pass
     - slice 4.0%, top 2.9%, strip 3.7% (5,283 of 143,624 cells), pass
     - slice 9.4%, top 4.8%, strip 7.7% (11,557 of 149,398 cells), pass
   * - flat timing
     - not measured (no SPEF, no clock tree)
     - ``func`` setup -12.8 ps fails, the rest pass (table above)
     - every check passes (``func`` setup +43.8 ps, hold +9.5 ps)
   * - slice mean insertion against the top
     - not measured (no clock tree)
     - -48.1 ps at slow (slice 0), fails; -26.2 ps at fast (slice 1)
     - -17.9 ps at slow, -5.0 ps at fast (slice 0), pass
   * - IR drop
     - not measured (no sign-off report with the figure)
     - slice 0.36% (``build/signoff_slice/report.json`` of 03:11, SIGNOFF PASS), pass; top
       and sum not measured (no top report yet)
     - slice 0.29%, top 1.38%, sum 1.67% (the sign-off reports of runs slice-23 and
       top-24), pass

On the final views of run clean-3 (second freeze) 14 targets pass and one is open and
listed in ``signoff/pending``: the slice's utilization at RTL freeze, 62.4% (10,566 um2 of
cells and macros and 74 um2 of taps over the fixed core of 17,062 um2), against 53%. The
others: channels 11.664 um; SLVT 12.9% in the slice, 4.6% at the top and 10.8% over the
strip (18,404 of 170,616 cells); flat ``func`` setup +24.4 ps at slow and hold +5.5 ps at
fast, ``shift`` setup +4,069.2 ps and hold +5.5 ps; the slices' mean insertion against the
top's -19.5 ps at slow (slice 1) and +19.3 ps at fast (slice 2); static drop 0.34% in the
slice, 1.30% at the top and 1.64% added. The scan shift runs pass on all 4 + 24 chains and
the four-state run passes.

On the final views of run clean-4 the targets script passes 243 of its 246 checks and fails
none (``make own-checks``). The three open ones are the ``scan_out`` budget of slice 2 in
``func``, ``shift`` and ``scan_enable`` mode, where flat timing reads 0.7 ps more outside
the slice than the budget allows, listed in ``signoff/pending`` as ``scan_out_setup_budget``.
The revised views pass 246 of 249 with the same three open, by 4.7 ps (``make
own-checks-eco``, which adds the ECO's disturbance and flip-flop checks). The base figures:

- slice utilization 53.1% at RTL freeze (10,572 um2 of cells and macros, 86 um2 of taps,
  core 20,079 um2), and 56.2% of the core in the final DEF;
- channels 11.664 um and 11.664 um;
- SLVT 9.5% in the slice, 2.6% at the top and 7.7% over the strip (13,154 of 170,735 cells);
- flat timing as above;
- the slices' mean insertion within +20.7 ps of the top's at slow and +16.4 ps at fast
  (slice 0), and a skew of 54.9 ps (slow) and 35.4 ps (fast) over every ``clk`` register of
  both levels;
- ``scan_en`` reaches all 34,224 SE pins, with +3,822.6 ps of setup at slow and +419.8 ps of
  hold at fast, and arrives at slice 3 5,425.1 ps after its mean clock, against 7,000 ps;
- static drop 0.25% in the slice, 1.16% at the top and 1.41% added.

On the final views of the first freeze all 15 targets pass. Once placement and routing have added their
buffers, the slice fills 53.7% of its core when placed and 55.5% when routed. The clock
reaches the top's 10,304 registers at 527.5 ps on average at the slow corner (502.9 to
543.8 ps) and the slices' at 509.6 to 532.1 ps, a skew of 50.4 ps over every register of
both levels (36.5 ps at the fast corner).

.. list-table:: ``clk`` insertion delay in the third routed trial, mean (range) in ps
   :header-rows: 1

   * - Registers
     - Slow corner
     - Fast corner
   * - top (9,869)
     - 535.7 (517.7 to 587.2)
     - 296.3 (282.4 to 318.4)
   * - each slice (4,668)
     - 487.6 to 493.6 (476.3 to 504.5)
     - 270.1 to 276.4 (262.1 to 283.9)
   * - spread over the strip
     - 111.0
     - 56.3

The slices' registers are clocked about 48 ps (slow) and 26 ps (fast) before the top's
(64.2 and 31.8 ps in the second trial, with a spread of 180.8 ps). A top register that
launches into a slice therefore has that much less of the slice's input budget than the
slice was closed against. Apart from the scan outputs flat timing still meets, but the
budgets of the two levels no longer agree, and the top's tree should be brought within
30 ps of the slices'.

We saw each section fail on a bad input: a copy of the slice DEF 15 um wider (48.0%), a top
DEF with slice 1 moved 2 um east (channel 13.664 um), a slice netlist with every RVT cell
renamed to SLVT (88.7%, strip 62.7%), sign-off reports giving 1.2% and 1.4% (slice over its
share, sum 2.6%), flat summaries with a hold slack of -3.5 ps, and arrivals with one slice
35 ps later than the top.


Coverage
--------

Coverage is sign-off's own check. CI runs it on both levels with the bench and the mutants
(``make ci``), and ``make coverage-report`` runs it alone. No exclusion is used.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Time
   * - ``flow_cache``, RTL of commit ``b3d1a47``
     - 99.9% (807 of 808)
     - 99.7% (348 of 349)
     - 1.8 min
   * - ``flow_cache``, same RTL, runs without the reset sweeps and test mode
     - 99.3% (802 of 808)
     - 98.3% (343 of 349)
     - 1.8 min
   * - ``flow_slice``
     - 100% (287 of 287)
     - 100% (123 of 123)
     - 3.4 min (tree of 01:26, slice RTL unchanged since)

Both pass the 90% bar. The ``core_reset`` run reaches what was missing before: the
``test_mode`` arms of the reset selections in ``flow_cache`` (core and ring) and
``reset_sync``, in a short part run in test mode, and the branch of the ring node that
answers status 1 when the core enters reset while an access waits for its acknowledge
(``top_ring_node.sv``, state ``ACCESS``), in the sweep of core resets against ring accesses.
Only the empty default of the configuration-write case in ``top_registers`` is left. A write
is done only to the writable indices 1 and 3 to 6, which the case lists, so no input reaches
it. It is left uncovered rather than excluded, since the bar is met.


Mutants
-------

Sign-off's mutant check runs in CI on both levels. On the RTL of commit ``239fd23`` the
top's benches catch 29 of 30 and 19 of 20 in control logic (8 minutes with six jobs), and
the slice's 30 of 30 and 20 of 20 (figures of commit ``11168aa``). The narrowed way reads
left three more survivors at the top, which the bench now catches:

- Bit 12 of the record in write buffer entry 3 of slice 3 inverted. Slice 3 never held four
  waiting entries at once, so entry 3 was never written to a way. The saturation run now
  gives slice 3 the same run of hits to one way of full sets as slice 1, which overflows
  the buffer, and the corrupt tag then fails the balance.
- ``s1_flush_op`` stuck at 0 in slice 3, which drops ``flush_busy`` for one cycle after the
  last flush operation has left S1 when no other flush operation, eviction or record is in
  the slice. A result that must be written can then be relocated. The flush run now hits a
  flow of set 255 in way 3 two in every three cycles through a second flush, so that the
  last operation meets it, and checks that the record, which was on chip when the flush
  started, left the slice.
- The compare with the drained entry inverted for queue entry 12, so that entry matches
  nothing in a cycle that drains another entry, and a partial compared there opens a second
  entry. The third partials of the merge run into every entry are now spaced four cycles
  apart and timed to phase 0, so each one is first compared in a drain cycle.

Neither of the two that survive can change a port, so both stay listed:

- Mutant 20, ``rtl/line_buffer_ram.sv`` line 11: ``we_in`` of the line buffer macro stuck
  at 1. The macro is enabled only for the write of a drain, where ``we_in`` is already 1,
  and for the read that starts the handling of an R, so the mutant adds one write, into the
  entry of that R's read ID and in the cycle that reads it. The macro returns the old word
  on a write, so the read is unchanged. The entry is not read again until the next drain
  that takes this read ID has written it afresh, because an ID is reused only after its R
  and the far controller sends one R for each AR. A scratch run aimed at it closed its
  balance exactly with the mutant in place: twice, AW and W were held for 600 cycles after a
  flush of 48 records (35 lines read and none written by then) and then released. Note that
  a macro that returned the new word on a write would expose it.
- Control mutant 95, ``rtl/slice_write_buffer.sv`` line 254: the reset value of an entry's
  latency count inverted (15 for 0), in slice 0. An entry becomes valid only through a load
  that also sets its latency to 4, since a load that does not is a merge into an entry that
  is already valid, and the latency is read only from valid entries (the oldest of a way, and
  the entry that a relocated result removes). The count also stops at 15, so both reset
  values read 15 after 15 cycles. The reset value therefore never reaches a port.

Revised revision
----------------

The late change ("Interface of Cambrian-FC", section "End of flow (revised revision)") is
verified on copies, so that the frozen RTL and slice cases stay as they are.
``make slice-eco-bench-inputs`` writes the patched RTL to ``build/eco/rtl``, the
testbenches with the test patch to ``build/eco/tb`` and the twelve revised slice cases to
``build/eco/tests/cases``. The cases come from the slice model with the late change, and
are the eleven base cases and ``end_of_flow``, which sets FIN and RST against every other
request. The revised slice's sign-off configuration takes the slice testbench on the revised
cases as the design's bench, as the base slice's does, and the revised top's configuration
runs the top testbench on the patched RTL.

The buffer, capacity and flush cases keep their flows open, as the hazard cases already
did. With FIN and RST in them, closed records emptied the write buffer, took the places of
the capacity victims and left the last set of a flush sweep invalid. Three mutants that
these cases catch in the base revision then survived: entry 7 forwarded into way 2, the
order of entries 1 and 5 of one way inverted, and ``flush_busy`` falling one cycle early
when the last operation of a sweep evicts. Without FIN and RST the three cases equal the
base ones but for the flag bits.

Top testbench
~~~~~~~~~~~~~

On the patched RTL 10 of the 11 runs first failed, each on an expectation of the base
revision:

- Every run with FIN or RST in its traffic counted the closed records in ``EVICT_AGING``
  with aging disabled (in lines, every slice reports aged records with aging disabled).
  The workload runs with aging enabled, where the base revision's bench does not check
  ``EVICT_AGING``, so it passes on the patched RTL with the base expectations.
- The saturation run dropped closed records, which the drop bound did not count as forced
  by a descriptor.
- In line_rate the four flows of one set of slice 3 missed 178 times, because the next
  descriptor after FIN or RST of a flow misses.
- In the aging run closed records counted as aging within the first tick.
- In the flush run FIN and RST in the fill left ways free, and 1,024 flows took 1,045
  misses.
- After the core reset in test mode, closed records were drained at once into the table at
  its reset address, which the memory model did not follow.
- In the saturation run from the second random start at gate level (release run
  release-1, and at RTL with ``+seed=2``), slice 3 never overflowed its write buffer in the
  run of writes to way 0. The closed records of the run before keep slice 3's eviction FIFO
  busier, so its aging scanner stood at set 446 rather than 1001 when the fill began. Its
  reads then met the fill's allocations, and nine records were relocated as the relocation
  rule requires, the way-0 residents of four sets into way 1, which broke the run of writes
  to one way. The base RTL fails the same way when the run is delayed by 469 cycles. No
  register stops the scanner, which runs whether or not aging is enabled, so the fill of
  both testbenches now leaves one idle cycle between descriptors. The operation in S1 while
  a new record is written is then always the next descriptor, which does not read that
  way, and no scanner read can relocate the record. At RTL we delayed the fill by 0 to
  1,040 cycles, which moves the scanner's place at its start through a whole sweep. With
  the old fill the base testbench missed the overflow in slice 1 at 109 of the 1,041
  delays, and with the new fill both revisions overflowed both slices at every delay. The run still fails when a
  slice never overflows, as we saw on a fill that spread the first residents over the
  four ways.
- In drain_hazards, a run of the top's own configuration, flows of the load at the rated
  0.3 new flows a cycle closed their records, which added evictions above that rate. Five
  records then left 196 and 197 cycles after their descriptor, against the bound of 148.
  The load's flows now stay open, and the check is unchanged.

The bench now counts, for each slice, the closing descriptors taken and the descriptors
that follow a closing one of their flow (reopened below). Every revised expectation is
exact or, where the base one was a bound, the same bound with closed records added.

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Revised revision
   * - ``EVICT_AGING``, aging disabled
     - 0
     - the closing descriptors
   * - ``EVICT_AGING``, aging enabled
     - not checked
     - at least the closing descriptors
   * - ``DROPS``
     - at most ``EVICT_CAPACITY`` plus ``EVICT_SATURATION``
     - the same plus the closing descriptors
   * - line_rate, four flows of one set
     - ``MISSES`` 4
     - 4 plus reopened
   * - line_rate, second descriptor at spacings 1 to 8
     - ``EVICT_FLUSH`` 20
     - ``EVICT_AGING`` 6 and ``EVICT_FLUSH`` 14, since six third descriptors carry FIN
   * - line_rate, twelve full sets
     - ``MISSES`` 48, ``HITS`` 1,200
     - 48 plus reopened, 1,200 less reopened
   * - aging and flush runs
     - random flags
     - the same draw without FIN and RST
   * - test mode after a core reset
     - table as last set
     - memory model at the reset base and 20 index bits

The aging run reads ``EVICT_AGING`` at fixed times under traffic, and the flush run needs a
full cache and no drop, so their flows stay open. With FIN and RST the flush run dropped
one closed record that met a full eviction FIFO during the flush. Packet and byte balance
is checked as before, per flow when nothing was dropped and in total always. On the base
RTL the revised bench fails 9 of its 11 runs ("slice 0 aged 0 records with aging disabled
and 283 closing descriptors"), and each line_rate expectation above failed there once the
checks before it were taken out of a scratch copy. The revised slice cases fail on the
base RTL in aging, scan and end_of_flow.

.. list-table:: Sign-off on the patched RTL, ``--only lock,design,bench,coverage,mutants``
   :header-rows: 1

   * - Figure
     - Base revision
     - Revised revision
     - Revised, top testbench alone
   * - top runs passed
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - slice cases passed
     - 11 of 11
     - 12 of 12
     - not run
   * - lines
     - 100% (318 of 318)
     - 100% (318 of 318)
     - 100%
   * - branches
     - 100% (142 of 142)
     - 100% (144 of 144)
     - 99.3% (143 of 144)
   * - mutants over all modules
     - 30 of 30
     - 30 of 30
     - 23 of 30, under the 85% bar
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
     - 18 of 20

The last column is the top testbench alone, which the slice's configuration took as the
design's bench before, and which a release counts without the extra benches. As for the
base, it does not meet the bar, and the survivors are in the write buffer, the FIFO's
flush flag, ``flush_evicting`` and the scanner's hold count. Both slice configurations
therefore take the slice testbench as the design's bench. On the revised RTL it alone
catches 29 of 30 mutants and 20 of 20 in control logic, reaches 100% of lines (318) and
branches (144), and passes every gate-level run on both netlists (24 of 24). On the base
RTL it alone catches 29 of 30 and 20 of 20, with 100% of lines and branches.

We also replay the trace testbench on the patched RTL through the top model with the late
change (``make slice-eco-trace-replay``, seeds 11 to 13). Every output matches in every
cycle. Without the late change in the model the replay of seed 11 stops at clk cycle 220.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` takes the late change with ``END_OF_FLOW: 1`` (``make murphi-revised``).
A descriptor then carries a closing flag. A closing hit leaves as a saturation does, and a
closing miss evicts its one-packet record without a victim read, leaving the set, its
order and the buffer unchanged. Three checks are added: a closed record leaves the slice,
no way keeps a closed flow, and a closed miss leaves its set as it was. With
``END_OF_FLOW: 0`` the model is the base one, whose runs are given in "Cambrian-FC
specification", section "Protocol models".

.. list-table:: ``make murphi-revised``, two threads
   :header-rows: 1

   * - Size
     - States
     - Time
   * - one set
     - 9,976,566
     - 1,090 s
   * - two sets
     - 7,283,341
     - 687 s

Both runs are past the five minutes that a model run must keep to, so they miss that rule
and stay out of ``make model``.

Faults seeded in a scratch copy were caught at the two-set size:

- the pipeline keeps the way of a closed hit, by "valid flops, macros and buffer hold the
  reference" (also at the one-set size);
- the rule lets a closing hit keep its record, and a closed miss allocates, both by "a
  closed record leaves the slice";
- a closing hit evicts and keeps its record, by "a closed flow keeps no way";
- a closed miss invalidates a way that was read, by "a closed miss leaves its set as it
  was".


Not run yet
-----------

- The revised revision's packet saturation together with FIN (4,095 packets of one flow) is
  in neither the slice cases nor the model's unit tests, since it would take a case past
  the bench's 8,192 cycles. Byte saturation with FIN and with RST is in both.
- A second mutant draw on the revised slice (``--seed 2``) caught 27 of 30 and 19 of 20.
  Every mutant that it drew in the closing logic was caught. The four survivors (in the
  write buffer, a clock gate, a way macro's enable and the saturation logic) were not
  followed up.
- Verilator. The simulator ran every netlist and RTL run above, so no run fell back to it.
