Cahaba-LKD releases
===================

Release 1.2
-----------

Release 1.2 is commit 6019ef9.
It holds both builds of one RTL: ``cahaba``, release 1.0's three-lane chip, unchanged, and the
four-lane derivative ``cahaba4``, laid out again so that its bond wires meet the assumed package
rules.
It replaces release 1.1 (commit ab78b98) for the derivative.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.1's derivative failed its own bond check: the die is 261 um taller than release 1.0's
in the same package, so its north bond pads lie nearer the north row of lead tips, and the wires of
the north edge's end pads (27 and 40) left at 38.1 degrees against the assumed 40.
The pad cells of that edge stand between the corner cells, and no spread of them along the edge
reaches 40 degrees.
In release 1.2 the derivative's settings (``flow/cahaba4.tcl``) put the north pad row and its two
corners 38 um further in from the die edge, with the core's north edge, and the end pads of the
north and west edges 1 um from their corners.
Every wire now leaves its pad at 40.6 degrees or more, and ``make bond DESIGN=cahaba4`` and ``make
handoff DESIGN=cahaba4`` end with status 0.
The die, the pad order, the pad-to-lead list, the lead frame and the bond rules are unchanged
(``doc/package.rst``, Lead frame fit of the derivative).

The placement's repair of the derivative also leaves out the weakest buffer, which on the new
floorplan had put the worst setup path, a configuration word to lane 1 over 1.2 mm, at +0.013 ns in
a trial (``runs/release-1.2.rst``).
The floorplan check takes the core's aspect before the shift, and the derivative's sign-off record
was renewed on the new layout.
Release 1.0's netlist and final DEF are unchanged (``make check-release``).
At the release commit ``flow/settings.tcl`` holds two empty entries for the new floorplan items,
which the three-lane chip leaves unset; commit 68b79d2 moves those defaults into the floorplan
script, so that release 1.0's settings file is byte-equal again, and rebuilt the derivative's final
DEF unchanged (run ``settings-equal``).

Sign-off
~~~~~~~~

Run ``release-1.2`` (``runs/release-1.2.rst``) built ``cahaba4`` from a clean checkout of the
release commit: ``make signoff DESIGN=cahaba4`` (synthesis, the layout to a sealed, filled GDS, the
whole sign-off with the outline goal, the own checks), the sign-off with the release bars on the
same build, and ``make handoff DESIGN=cahaba4``, and ran ``make check-release`` for ``cahaba``.

=============  ==============================  ===========================  ===========================
Build          Whole sign-off                  With the release bars        Source
=============  ==============================  ===========================  ===========================
``cahaba4``    ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1.2``, 6019ef9
               mutants open (25 of 30)         mutants alone
``cahaba``     ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1``, 518dcc8,
               mutants open (24 of 30)         mutants alone                with ``make check-release``
                                                                            on 6019ef9
=============  ==============================  ===========================  ===========================

Neither build is signed off.
For ``cahaba4``: setup +0.085 ns and hold +0.081 ns in both modes at three corners, DRC 3 of 3 with
density, LVS 24 of 24, IR drop 0.68%, the die of 2,255 by 3,013 um (6,794,315 um2) within its goal
of 6,795,000 um2, clean own checks, and the bond diagram within the assumed rules (smallest angle
40.6 degrees).
Against release 1.1, the margin of ``spi_mosi``'s setup fell from +0.321 to +0.085 ns (one more
hold delay cell on the port's path), hold rose from +0.068 to +0.081 ns, the clock spread of
``clk`` at the slow corner is 0.536 ns on the hand-off's parasitics (0.538 before), and the IR drop
rose from 0.61% to 0.68%.
For ``cahaba``, ``make check-release`` on the release commit proved its synthesized netlist equal to
release 1.0's and byte-equal, and its final DEF byte-equal, so release 1.0's run stands.

Open items
~~~~~~~~~~

- Mutants, both builds (``signoff/pending``): 24 of 30 (``cahaba``) and 25 of 30 (``cahaba4``)
  over all modules, 26 needed; 20 of 20 in control logic. The sign-off's proofs of the survivors
  stop at a 20 s CPU limit, which the configuration's ``patience = 5`` does not raise (runs
  ``mutants-2``, ``mutants-3`` and ``release-1.2``): a ``tool:`` item. The project's proofs
  (``make check-formal``) stand in, with ``scan_mode`` held low.
- Margins that release 1.2 leaves smaller, within every limit: ``spi_mosi``'s setup (+0.085 ns,
  +0.022 ns with the bond pad's metal counted on the board's side) and the smallest bond angle,
  0.6 degrees above the assumed rule.

Not run or not checked:

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The real package drawing: lead frame and bond rules are assumed for both builds.
- The whole sign-off and ``make handoff`` of ``cahaba`` on the release commit, for which
  ``make check-release`` stands in.
- The assumptions of the mutant proofs (``scan_mode`` held low), which no bench assertion checks.

Release 1.1
-----------

Release 1.1 is commit ab78b98, replaced by release 1.2 for the derivative.
It holds both builds of one RTL: ``cahaba``, release 1.0's three-lane chip, unchanged, and the
four-lane derivative ``cahaba4`` (``make ... DESIGN=cahaba4``), with its outline among its locked
limits, its own hand-off views and bond diagram, the final timing report on the hand-off's
parasitics for both builds (``make final-report``), and the bench's twelve runs for both builds.

Contents
~~~~~~~~

=================================  =================================================================
Item                               Where
=================================  =================================================================
``cahaba4`` hand-off views         ``make handoff DESIGN=cahaba4`` into ``build/cahaba4/flow/handoff/``
                                   (``doc/handoff.rst``), every file named ``cahaba4``
``cahaba4`` bond diagram           ``make bond DESIGN=cahaba4``, on the same assumed 80-lead flat pack
                                   (``doc/package.rst``)
``cahaba`` views                   as release 1.0; ``make check-release`` shows that they rebuild
                                   unchanged
=================================  =================================================================

Sign-off
~~~~~~~~

Run ``release-1.1`` (``runs/release-1.1.rst``) built ``cahaba4`` from a clean checkout of the
release commit: ``make signoff DESIGN=cahaba4`` (synthesis, the layout to a sealed, filled GDS, the
whole sign-off with the outline goal, the own checks), the sign-off with the release bars on the
same build, and ``make handoff DESIGN=cahaba4``.

=============  ==============================  ===========================  ===========================
Build          Whole sign-off                  With the release bars        Source
=============  ==============================  ===========================  ===========================
``cahaba4``    ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1.1``, ab78b98
               mutants open (25 of 30)         mutants alone
``cahaba``     ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1``, 518dcc8,
               mutants open (24 of 30)         mutants alone                with ``make check-release``
                                                                            on ab78b98
=============  ==============================  ===========================  ===========================

Neither build is signed off.
For ``cahaba4``: setup +0.321 ns and hold +0.068 ns in both modes at three corners, DRC 3 of 3 with
density, LVS 24 of 24, IR drop 0.611%, the die of 2,255 by 3,013 um (6,794,315 um2) within its goal
of 6,795,000 um2, and clean own checks.
For ``cahaba``, ``make check-release`` on the release commit proved its synthesized netlist equal to
release 1.0's and byte-equal, and its final DEF byte-equal, so release 1.0's run stands.

Open items
~~~~~~~~~~

- Mutants, both builds (``signoff/pending``): 24 of 30 (``cahaba``) and 25 of 30 (``cahaba4``)
  over all modules, 26 needed; 20 of 20 in control logic. The sign-off's proofs of the survivors
  stop at a 20 s CPU limit, which the configuration's ``patience = 5`` does not raise (runs
  ``mutants-2`` and ``mutants-3``): a ``tool:`` item. The project's proofs (``make check-formal``)
  stand in, with ``scan_mode`` held low.
- The bond angle of ``cahaba4``: two north wires at 38.1 degrees against the assumed 40-degree rule,
  so ``make bond DESIGN=cahaba4`` fails (``doc/package.rst``). The rule was not relaxed.

Not run or not checked:

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The real package drawing: lead frame and bond rules are assumed for both builds.
- The whole sign-off and ``make handoff`` of ``cahaba`` on the release commit, for which
  ``make check-release`` stands in.
- The assumptions of the mutant proofs (``scan_mode`` held low), which no bench assertion checks.

Release 1.0
-----------

Release 1.0 is commit 518dcc8.
It holds the RTL at its freeze (commit 6594f4a), the testbench with twelve runs, the constraints of
both modes, the layout flow from synthesis to a sealed, filled GDS, and the hand-off views that
``make handoff`` builds from the final layout of run ``route-14``.

Contents
~~~~~~~~

=================================  =================================================================
Item                               Where
=================================  =================================================================
Specification and interface        ``doc/specification.rst``, ``doc/interface.rst``
Integration notes                  ``doc/integration.rst``
Hand-off views                     ``make handoff`` into ``build/flow/handoff/`` (``doc/handoff.rst``):
                                   GDS with seal ring and fill, LEF abstract, netlist, SPEF and a
                                   Liberty model at each corner, SDC of each mode and of the models,
                                   pad list, SRAM clock notes at three corners, exception counts
Bond diagram and pad-to-lead list  ``make bond`` (part of ``make handoff``), on an assumed 80-lead
                                   flat pack (``doc/package.rst``)
=================================  =================================================================

Sign-off
~~~~~~~~

Run ``release-1`` (``runs/release-1.rst``) built the release from a clean checkout with
``make signoff``: synthesis, the layout of run ``route-14`` to a sealed, filled GDS, the whole
sign-off and the project's own checks.
The sign-off's verdict is ``SIGNOFF OPEN``: 29 checks pass, among them timing in both modes at
three corners (setup +0.245 ns, hold +0.065 ns), DRC with density, LVS, IR drop, the gate-level
runs and the die outline, and the mutant check is open.
With the release bars (``signoff run --release``) the same open item fails, and the verdict is
``SIGNOFF FAIL``.
Release 1.0 is therefore not signed off.
The project's own checks are clean, every clock tree is within 0.31 ns of spread in both modes at
all three corners, and every hand-off view reads back without a warning.

Open items
~~~~~~~~~~

The mutant check is the one open item (``signoff/pending``): the bench catches 24 of 30 mutants over
all modules, where 26 are needed, and 20 of 20 in control logic.
Three tests written for the six survivors, and proofs of the units that hold three of them, are
recorded in ``runs/mutants-1.rst``.
For three survivors the sign-off's own proof ran out of time, and the project's proofs show that
they change no output of their unit under stated assumptions; for the other three no input at the
pins that was found shows them.

Not run or not checked:

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts, which the
  sign-off takes as black boxes.
- The package: the bond diagram assumes a lead frame and bond rules, to be checked against the
  real package drawing.
- The assumptions of the mutant proofs, which no bench assertion checks.

