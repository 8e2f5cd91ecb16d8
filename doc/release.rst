Cahaba-LKD release 1.0
======================

Release 1.0 is commit 518dcc8.
It holds the RTL at its freeze (commit 6594f4a), the testbench with twelve runs, the constraints of
both modes, the layout flow from synthesis to a sealed, filled GDS, and the hand-off views that
``make handoff`` builds from the final layout of run ``route-14``.

Contents
--------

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
--------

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
----------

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

