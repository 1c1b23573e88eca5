Late change as an ECO
=====================

The late change closes a flow's record when a descriptor carries FIN or RST, and evicts it
to the queue in the same pass (interface specification, "End of flow (revised revision)").
It is taken into the routed base slice as an engineering change, so that the slice's
outline, pins, macros and clock tree stay as signed off. We call the result the revised
revision. The base revision's RTL and tests in ``rtl/``, ``tb/`` and ``tests/`` are not
touched.

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/end_of_flow.patch``
     - the RTL change, in ``slice_update.sv`` only
   * - ``eco/end_of_flow_tests.patch``
     - the testbench changes that the revised behaviour needs
   * - ``eco/eco.mk``, ``eco/bench.mk``
     - patched copies under ``build/eco/``, synthesis, the ECO stage, views, bench inputs
   * - ``eco/top.mk``
     - the revised top and the own checks of the revised views
   * - ``flow/scripts/eco.tcl``, ``eco_netlist.tcl``, ``eco_edit.tcl``
     - the ECO stage on the routed database
   * - ``flow/scripts/eco_check.tcl``, ``eco/check/``, ``scripts/eco_extract.py``
     - the stage's check run alone, its known bad input and the script that cut it out
   * - ``signoff/flow_slice_eco.toml``, ``signoff/flow_cache_eco.toml``
     - sign-off of the revised slice and top

The RTL change is small. S3 already registers all eight flag bits, so ``closing`` is
``s3_flags[0] | s3_flags[2]`` and the kept net ``close_record`` becomes
``saturated | closing``. A closing descriptor's eviction takes cause 1 (aging) and is counted
by ``event_aging``, and closing wins over saturation. No register and no port is added.

ECO stage
---------

``make slice-eco`` starts from the routed base slice (``6_final.odb``) that ``make
slice-final`` leaves, and writes the revised slice's database, DEF, netlist, GDS, routed LEF
and Liberty at each corner under ``build/eco/``. The stage runs in one place-and-route
session:

#. The patched RTL is synthesized with the base's script and constraints.
#. Registers and kept nets are paired by name between the patched netlist and the
   database. Every register input, macro input, output port and kept net's driver is an
   endpoint, and an endpoint differs when its logic signature does (1,024 random patterns,
   with registers, ports and kept nets as free inputs). For this change five endpoints
   differ: the driver of ``close_record``, two cause bits of the eviction record, and the D
   inputs of ``event_aging`` and ``event_saturation``.
#. Each changed endpoint is first tried as its old value with one patched signal ANDed or
   ORed in, inverted or not. Candidates come from the signatures, shallowest first, and one
   is taken only once the equivalence tool's SAT solver has proven the endpoint equal to
   that form. The edit is then one gate behind the old logic (and an inverter where the term
   is inverted), so the old paths keep their cells. For this change all five endpoints take
   that form: ``close_record`` is its old driver ORed with ``closing``, and the input of
   ``event_saturation`` its old input ANDed with the complement of ``closing``.
#. An endpoint with no such form gets a copy of its patched cone. Where a patched net has a
   database net of the same signature, the copy reads that net, but only once the solver has
   proven the two cones equal. A pair that the solver separates is refused, and the copy goes
   on into the patched cone. The old gates that nothing reads any more are removed.
#. The edited database is checked against the patched netlist: every endpoint on the
   signatures, and every endpoint behind a touched net by proof, in batches of 64 endpoints
   a solver run. The stage stops on any difference.
#. Only the new cells are placed and legalized, with every other cell locked. Where a path
   through them misses setup or hold on placement estimates, repair runs with every other
   cell and net held, so that it can only resize the new cells and buffer their nets.
#. Only nets whose pins changed lose their wires (30 in run clean-4), and the router fits
   them among the others in an incremental global and detailed route.
#. After extraction, a driver whose net has gone over its slew limit through the new wires'
   coupling is swapped to a faster threshold of the same footprint. The stage fails if any
   pin stays over its limit.
#. The check is run again on every endpoint behind a new or resized cell, since repair,
   faster drivers and antenna diodes change cells after the first check.
#. Fill, then the stock finishing steps and the views, one timing view per corner in a
   session of its own.
#. The equivalence tool proves the final netlist equal to the patched synthesis, register by
   register, with ``scan_en`` held low (``make equivalence-slice-eco``). Synthesis proves its
   own steps from the patched RTL.

Own check of the stage
~~~~~~~~~~~~~~~~~~~~~~

The signatures alone cannot tell two nets apart that differ only where a wide condition holds,
such as a 12-bit count at its limit or a 64-bit fingerprint compare. On the slice of run 28
four nets were taken that way, and the edit lost the term of ``saturated`` that a forwarded
record brings, which sign-off's equivalence check found on 1,255 registers and 8 macro inputs
(run slice-29). The check after the edits is now a proof. It covers:

- every endpoint in the fan-out of a net that the edits touched, and after routing every
  endpoint behind a new or resized cell, compared as a function of the paired registers,
  ports and kept nets;
- every endpoint on the signatures, which catches a gross error anywhere at once.

It does not cover:

- an endpoint that no edit reaches but whose patched function differs from the base only on
  such a wide condition: the stage then sees no change there and makes no edit. The proof of
  the whole netlist after the stage finds it, and sign-off's equivalence check judges it;
- sequential behaviour: the pairing by name takes the registers as corresponding, which the
  late change, adding no register, allows;
- glitches on clocks and resets, which the proof of the whole netlist also leaves out.

``make slice-eco-check-cases`` runs the check on a known bad input: the cone of
``close_record`` cut out of run 28's revised netlist and of its patched netlist by
``scripts/eco_extract.py`` (``eco/check/``). The signatures pass it, and the proof fails it on
``close_record`` alone. The cone as the mended stage edits the same slice, the old driver and
one OR gate, passes. CI runs both cases.

The 34 spare gates beside the S3 registers were not used. They stand 30 to 50 um from the
loads of ``close_record``, and a trial that took two of them left the path through it at
-72.4 ps after routing. The new cells therefore sit beside their loads, and the spares stay
as placed.

Disturbance and timing
----------------------

The targets script counts the change against the base slice's final DEF (logic cells,
without taps and fill). Sign-off's frozen check holds the clock tree, the placement of every
kept cell, the pins and the outline to the base. The change removes no cell, so the check
lists no exception.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revised slice, run clean-4
   * - Cells added
     - 15
   * - Cells moved
     - 0
   * - Cells removed
     - 0
   * - Cells resized
     - 0
   * - Added or moved, of 31,661 base cells
     - 0.05% (limit 1%)
   * - New flip-flops
     - none
   * - Nets rerouted by the stage
     - 30
   * - Clock tree, macros, pins
     - unchanged

Each new term sits behind the old logic of its endpoint, so the base's paths keep their
cells. In run clean-4 the stage reads +48.0 ps of setup and +51.6 ps of hold through the new
cells once they are placed, and the revised slice reads +3.2 ps of setup at SS in sign-off,
as the base does. Flat timing of the revised strip reads +21.1 ps against +44.7 ps for the
base strip, on a path inside slice 1 that ends at a way macro. The new cells are placed at
the median of the cells they drive or are driven by. On the slice of run 30 the longest net
that held one spanned 26.1 um.

In release 1.2 the ECO replaced the driver of ``close_record`` with a copy of the patched
cone (13 cells added, 9 removed), and the revised slice's worst path ran through that cone at
+29.0 ps against +67.1 ps for the base. A copy of proven cones on the slice of run 30 (43
cells added) missed setup by 32.7 ps (run slice-30).

Revised top
-----------

The top's RTL does not change, and the revised slice keeps the base's outline, pins and
clock tree. ``make top-eco`` therefore takes the routed base top and only finishes it again
with the revised slice's GDS and timing views, after ``scripts/compare_pins.py`` has shown
that the two slice abstracts have the same size and pin shapes. The finished DEF and netlist
must equal the base top's, and did. Every instance of the slice is the one revised slice.

Verification of the revision
----------------------------

The revised slice's bench is the slice testbench on twelve cases from the slice model with
the late change (``make slice-eco-bench-inputs``), and the revised top's is the top
testbench on the patched RTL, with the expectations that the change alters rewritten in
``eco/end_of_flow_tests.patch``. The trace replay, the pipeline model and the figures of
both benches are in the verification notes, section "Revised revision".

Write latency of the revised revision
-------------------------------------

The revision keeps the base's write rules, so it misses the requirement of 6 cycles in a
full cache as the base does ("Cambrian-FC specification", "Descriptor to SRAM write"). The
miss is listed as the revised top's goal ``bench_max_write_latency``, under the base's
``write_latency``.

.. list-table:: Sign-off workload into a full cache, four slices, revised RTL
   :header-rows: 1

   * - Seeds
     - Late share
     - Worst
   * - 1 (the bench's)
     - 1.70% (2,714 of 160,000)
     - 12
   * - 1 to 8
     - 1.70% to 1.96%
     - 11 to 15

The late share is ``LATE_WRITES`` over the descriptors, and a worst of 15 means 15 or more,
as in the specification. The late writes of this workload were not traced one by one, so
none of them is attributed to the late change or cleared of it.

Run slice-26 traced every late write of an earlier workload, which never filled the cache,
in the reference model with the late change, and found none that the late change caused
(run record ``runs/slice-26-revised-write-latency.rst``).
