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
   endpoint, and an endpoint differs when its logic signature does. For this change five
   endpoints differ: the driver of ``close_record``, two cause bits of the eviction record,
   and the D inputs of ``event_aging`` and ``event_saturation``.
#. The patched cones of those endpoints are copied into the database, and the old gates
   that nothing reads any more are removed. The edited database is then compared with the
   patched netlist again, and the stage stops unless every endpoint (9,572) agrees.
#. Only the new cells are placed and legalized, with every other cell locked.
#. Only nets whose pins changed lose their wires (43), and the router fits them among the
   others in an incremental global and detailed route.
#. After extraction, a driver whose net has gone over its slew limit through the new wires'
   coupling is swapped to a faster threshold of the same footprint. One was (an ``INVx1``
   from RVT to LVT). The stage fails if any pin stays over its limit.
#. Fill, then the stock finishing steps and the views, one timing view per corner in a
   session of its own.

The 34 spare gates beside the S3 registers were not used. They stand 30 to 50 um from the
loads of ``close_record``, and a trial that took two of them left the path through it at
-72.4 ps after routing. The copied gates therefore sit beside their loads, and the spares
stay as placed.

Disturbance and timing
----------------------

The targets script counts the change against the base slice's final DEF (logic cells,
without taps and fill). Sign-off's frozen check holds the clock tree, the placement of every
kept cell, the pins and the outline to the base, and lists the 9 removed cells as its only
exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revised slice
   * - Cells added
     - 13
   * - Cells moved
     - 0
   * - Cells removed
     - 9
   * - Cells resized
     - 0
   * - Added or moved, of 31,677 logic cells
     - 0.04% (limit 1%)
   * - New flip-flops
     - none
   * - Nets rerouted by the stage
     - 51
   * - Clock tree, macros, pins
     - unchanged

The change adds a term to the S3 eviction condition, which was the slice's worst path
before the narrowed reads. In release 1.1 the worst path through ``close_record`` at the slow
corner went from +65.1 ps to +35.0 ps, from ``s3_length[0]`` to a way macro's write data,
since its driver grew from one ``OAI21x1`` to an ``OA331x1`` and an inverter. On the slice of
the derived outline (run slice-27) the change adds 13 cells and removes 9 of 30,946, and the
revised slice's worst path now runs through the new cone of ``close_record``: sign-off reads
+29.0 ps of setup slack for it, from ``u_update.result_way[1]`` to
``u_buffer.write_latency[2]``, against +67.1 ps for the base. Flat timing of the revised
strip reads +5.7 ps on the same cone in slice 1, into a way macro's inputs, against +28.4 ps
for the base strip.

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

The revised top's workload run at sign-off's seed writes three records late, with a worst of
8 cycles against the goal of 6, where the base's run has none. We recorded the slice inputs
of both benches at seeds 1 to 24 and traced each late write in the reference model with the
late change (slice run 26, ``model/write_latency.py --end-of-flow --check --trace``). The
model replays every write event of both revisions at every seed.

Each of the three writes is a hit whose way S1 was reading when it reached S3. It could not
be relocated, because its set was full or its invalid ways were being read, and it waited
behind writes of the same macro from earlier descriptors while that macro was busy in every
cycle. No descriptor in those cycles closes a flow, no closed record is written and no
victim is chosen. The late change therefore causes none of them. They are the single-port
bound that the base lists under ``write_latency``, and the seed of the sign-off run is one of
the four in 24 at which the base has no late write.

.. list-table:: Workload, scheme A3 with P = 2, four slices (slice run 26)
   :header-rows: 1

   * - Seed
     - Base worst
     - Base late writes
     - Revised worst
     - Revised late writes
   * - 1
     - 6
     - 0
     - 8
     - 3
   * - 2
     - 8
     - 2
     - 8
     - 2
   * - 3
     - 7
     - 2
     - 8
     - 3

Over seeds 1 to 24 the base writes 64 records late and the revised revision 40, each with a
worst of 8 and no overflow. No corrected rule is proposed for the revised revision. A rule
outside the present scheme, which would move a waiting entry to an invalid way of its set
once that way is free, would have served all three writes. It changes the base scheme and
was not modelled.

In release 1.1 (run release-1.1) the revised slice is signed off with the release bars and
the revised top fails on this goal alone, with 29 checks passed and its gate-level runs 24
of 24. In release 1.2 (run release-1.2), on the slice of the derived outline, the revised slice is
again signed off with the release bars (30 checks) and the revised top again fails on this
goal alone, with 29 checks passed, its gate-level runs 24 of 24, and the same worst of 8
cycles with 3 late writes: the layout changes no cycle.
