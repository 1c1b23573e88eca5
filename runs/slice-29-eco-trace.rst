Slice run 29: why the late change on the slice of run 28 failed, and the mended stage
=====================================================================================

The slice of run 28 (budgets of 540 and 640 ps, commit ``481713c``) met timing, but the late
change on it failed sign-off's equivalence check on 1,255 registers and 8 macro inputs, and
its gate-level runs on ``event_saturation``, while the ECO stage's own check passed it. We
rebuilt that slice from the committed files of ``481713c`` in a clone (``make slice-eco``, 6
threads). The base slice's final DEF and netlist, the patched synthesis and the revised
slice's DEF and netlist came out byte for byte those of run 28 (generated-by lines aside),
and so did every line of the stage's log: 13 cells added, 14 removed, and "all 9572
endpoints equal the patched netlist".

Cause
-----

The stage copies the patched cone of each changed endpoint into the database. Where a net of
the patched cone has a database net with the same signature (1,024 random patterns, registers
and ports as free inputs), the copy stops and reads that net. Equal signatures were taken as
equal functions. Four of the nets taken that way on this slice are not equal. Each pair differs
only where a wide condition holds, which no random pattern met. We proved each pair with a SAT
solver on both cones, with the same free inputs, and the solver gave a pattern on which the two
differ:

.. list-table::
   :header-rows: 1

   * - Patched net
     - Database net taken
     - Cone
     - Free inputs at 1 in the solver's pattern
   * - ``_17644_``
     - ``_17093_``
     - D of ``event_saturation``
     - 251 of 4,978
   * - ``_09360_``
     - ``_13126_``
     - driver of ``close_record``
     - 28 of 36: ``result_record[100:111]``, ``[114:116]`` and ``s3_length[0:11]``, ``[13]``,
       the byte count of a forwarded record plus the descriptor's length
   * - ``_09350_``
     - ``_10485_``
     - driver of ``close_record``
     - 15 of 86, among them four bits of ``s1_fingerprint`` and ``s3_fingerprint`` each
   * - ``_09335_``
     - ``_10485_``
     - driver of ``close_record``
     - 17 of 80, as above

The first of these in the order of the copy is ``_17644_`` for ``event_saturation``. The
rows of ``close_record`` dropped the term of ``saturated`` that a record forwarded from the
previous update brings (``result_saturate``, behind the S1 and S3 fingerprint compare): the
copied driver read ``_13126_`` where the patched cone computes that term into ``_09360_``.
With 28 of 36 inputs fixed, a random pattern meets the difference once in about 2^28, so
16,384 patterns did not see it either. The check after the edits used the same signatures and
could not see it for the same reason.

The same ECO on the slice of run 27 passed sign-off, because the synthesis of run 27's
constraints laid out those terms in nets whose signatures matched no other net, and the copy
went on down to the registers. The budgets only changed which nets synthesis made.

Evidence
--------

- **Sign-off's points against the cones.** Every one of the 1,255 registers in sign-off's list
  lies in the fan-out of ``close_record`` in the revised netlist of run 28: 151 through logic
  alone, the rest behind the 8 clock gates whose enables read it, and ``event_saturation``
  itself. The 8 macro inputs are ``ce_in`` and ``we_in`` of the four way macros, also in that
  fan-out. No register in the list lies outside it.
- **The mended check on run 28's edit.** Run on the revised database of run 28 against its
  patched netlist, the check below proves 9,568 of 9,572 endpoints (the 4 scan outputs are
  not compared) and fails exactly two: the driver of ``close_record`` (37 of 102 free inputs set
  in the solver's pattern) and the D input of ``event_saturation``. Downstream registers read
  ``close_record`` as a free input in this check, which is why they are not counted again.
- **The gate-level failure.** Sign-off's failing case is ``scan_hold`` at seed 2, cycle 301:
  ``event_saturation expected 'h1, seen 'h0``. We did not run it again to its first differing
  signal. The proofs above name the two cones that feed that register.

Fix
---

- **The stage.** A net taken on its signature is now proven equal by the SAT solver of the
  equivalence tool before the copy reads it. A pair that the solver separates is refused, and
  the copy goes on into the patched cone. A database net whose value still stands for an edit
  to come refuses the proof and is not taken. Before any copy, a changed endpoint is tried as
  its old value with one patched term, which is taken only once proven.
- **The stage's own check.** After the edits, and again after routing and repair, every
  endpoint behind a touched net or a new or resized cell is proven equal to the patched
  netlist, with registers and kept nets paired by name, in batches of 64 endpoints per solver
  run. The signatures stay as a fast first look over all endpoints.
- **A proof of the whole netlist.** ``make slice-eco`` now ends with the equivalence tool's
  proof of the revised slice's final netlist against the patched RTL, as CI proves the base.
- **A known bad input.** ``eco/check/`` keeps the cone of ``close_record`` cut out of run 28's
  revised netlist, of its patched netlist and of the mended revision, by
  ``scripts/eco_extract.py``. ``make slice-eco-check-cases`` runs the check on both: run 28's
  cone passes on the signatures and fails the proof on ``close_record`` alone, and the mended
  cone passes. CI runs it.

Run 28 again with the mended stage
----------------------------------

The stage was mended in two steps. With every match proven, it refused the four matches and
copied deeper (18 cells added, 16 removed), and that revision passed sign-off's ``design``,
``equiv`` and ``gatesim``. On the slice of the new budgets the same stage copied 43 cells and
missed setup by 32.7 ps (run slice-30), so it now first tries each changed endpoint as its
old value with one proven term, and copies a cone only where no such form exists. The final
stage on run 28's slice:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage as in run 28
     - Mended stage
   * - signature matches refused by the solver
     - (not proven)
     - none needed: all five endpoints take one proven term
   * - cells added, removed, moved; spares used
     - 13, 14, 0; 0
     - 15, 0, 0 (0.05%); 0
   * - endpoints proven after the edits, after routing
     - none
     - 777 and 835, in 13 and 14 solver runs, none differ
   * - worst setup slack through the new cells, placed
     - +112.9 ps
     - +77.2 ps
   * - proof of the final netlist against the patched synthesis
     - not run; exit 2 when run since, on ``event_saturation``
     - equivalent
   * - sign-off ``design``, ``equiv``, ``gatesim``
     - ``equiv`` FAIL (1,255 registers, 8 macro inputs), ``gatesim`` FAIL (4 cases)
     - PASS, PASS (6 of 6), PASS (24 of 24)

The proofs take under a minute of the stage's run on the slice. The mended stage on run 28's
slice was run from a clone at ``481713c`` with the new stage scripts; nothing else of run 28
changed.
