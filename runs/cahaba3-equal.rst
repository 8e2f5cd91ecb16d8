Release 1.0 unchanged beside the derivative
===========================================

Run ``cahaba3-equal`` (commit 584ff1b; the later commits of this work change only records and notes)
ran ``make check-release``: release 1.0 was rebuilt from a ``git archive`` of its commit 518dcc8,
and this checkout's three-lane chip was rebuilt beside it, both from synthesis to the final DEF at
the release run's eight threads.

========================================  ==========================================================
Comparison                                Result
========================================  ==========================================================
Synthesized netlists, equivalence proof   EQUIVALENT, register by register (``registers: paired``,
                                          control rule off), 64 macro and pad boxes compared at
                                          their pins
Synthesized netlists, bytes               equal, sha256 ea8b1b13...
Final DEFs, bytes                         equal, sha256 85a8cd0a..., the sum recorded for release
                                          1.0's layout (``runs/route-14.rst``)
========================================  ==========================================================

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register
   by register, assuming control_rule: off (glitches on clocks and resets are not looked for);
   boxes, compared at their pins alone: 64; instances dropped: 18 in the golden, 18 in the candidate
   check-release: the three-lane netlist is proven equal to release 518dcc8's and its final DEF matches

The fault case (``make check-release-fault``) gave the proof a copy of the netlist with its first
two-input NAND made a NOR and the comparison a DEF with one cell moved by one site; the proof said
NOT-EQUIVALENT and the DEFs differed.

What changed in the sources since the release, and why the three-lane result stays:

- ``rtl/cahaba.sv`` is byte-equal to the release's. The derivative has its own top file,
  ``rtl/cahaba4.sv``, which ``make check-tops`` holds to the same text but the module's name.
- ``rtl/cahaba_core.sv`` takes ``LANES`` from ``CAHABA_LANES``, 3 by default.
- ``rtl/cahaba_energy.sv`` registers its settings only when ``LANES`` > 3.
- The floorplan script takes its new branch only with two SRAM pairs in the north stack; the
  derivative's other settings are in ``flow/cahaba4.tcl``, which the three-lane build does not read.

With the rebuilt layout, ``make check-clock`` on it (the specification's new spread over registers
and SRAM pins together) gave 0.384 ns for ``clk`` at the slow corner in both modes, 0.241 ns at the
typical and 0.161 ns at the fast, insertion 2.286 ns at most, and clean.

The rest of release 1.0's sign-off was not run again here, since its inputs are byte-equal; only the
bench figures were renewed (``runs/bench-record-1.rst``) and the mutant check was run again (24 of
30 and 20 of 20, as at the release).
