Release 1.1 run
===============

Run ``release-1.1`` is the release run of commit ab78b98, which holds both builds, in a fresh clone
with ``build/`` empty, on 2026-12-22 (script steps and times in UTC):

1. ``make signoff DESIGN=cahaba4 THREADS=8`` (11:22 to 13:31): synthesis, the layout to a sealed,
   filled GDS, the whole sign-off with the outline goal, and the project's own checks. Exit 0.
   The final DEF is byte-equal to that of ``cahaba4-route-1`` (sha256 58c82691f2819615...).
2. ``signoff run signoff/cahaba4.toml --release -j 8 --out build/signoff/cahaba4-release`` on the
   same build (to 14:24). Exit 1, on the mutant row alone.
3. ``make -k -j 3 THREADS=4 handoff DESIGN=cahaba4`` (to 14:29). Exit 2, from ``make bond`` alone
   (the angle rule below); every other view and note was written.
4. ``make final-report-fault``, ``make check-views-fault`` and ``make check-bond-fault``, each with
   ``DESIGN=cahaba4``: each found its fault (exit 0).
5. ``make check-release`` and ``make check-release-fault`` for ``cahaba`` (to 14:40): exit 0 both.

``--record`` was not run: the record check passed 23 of 23 against ``runs/signoff.csv`` as
committed.

.. image:: images/cahaba4-route1-final.png
   :width: 320

The layout of ``cahaba4-route-1``, drawn by ``flow/image.tcl``; this run's final DEF is byte-equal
to it, so the picture was not drawn again.

Whole sign-off
--------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  slack        39 of 39 items passed, 347 s
   PASS  clocks       16 of 16 items passed, 541 s
   PASS  routing      6 of 6 items passed, 1415 s
   PASS  ir           2 of 2 items passed, 1975 s
   PASS  gatesim      24 of 24 items passed, 2454 s
   OPEN  mutants      1 of 2 items passed, 2604 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

With the release bars::

   FAIL  mutants      1 of 2 items passed, 2849 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL cahaba4 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The whole sign-off ended ``SIGNOFF OPEN`` (29 passed, the mutant row open, the goals 4 of 4 with the
die area, the record 23 of 23); with the release bars the open row fails and the verdict is
``SIGNOFF FAIL``.
The survivors are 4, 13, 21, 22 and 28, as in runs ``cahaba4-route-1`` and ``mutants-3``.

=======================================  =====================================================
Figure (``report.json`` of step 1)       release-1.1
=======================================  =====================================================
Cells after synthesis, registers         44,563, 10,470
Die, core                                2,255 x 3,013 um = 6,794,315 um2; 1,514.4 x 2,271.8 um
Utilisation                              56.30%
Setup / hold slack                       +0.321 ns (func, slow) / +0.068 ns (fast)
Timed endpoints, exceptions              64,153, 20
Power, full load (typical)               122.34 mW, 4.39 mW of it in the pads
IR drop                                  0.611% (7.337 mV)
Wire, router violations, DRC markers     5.84 m, 0, 0
DRC, LVS                                 3 of 3 (density included), 24 of 24
Bench, gate-level runs                   5 cycles a sample, 0 lost, false lock 15 cycles; 24 of 24
Coverage, lines / branches               99.51% / 99.63%
Mutants, all / control                   25 of 30 / 20 of 20
=======================================  =====================================================

Own checks
----------

In step 1, all clean: every clock tree within 0.510 ns of spread over its registers and SRAM clock
pins and 2.349 ns of insertion in both modes at three corners (``clk``, slow; the registers alone
0.276 ns), hold cells 1.67% of cell area (1,333), utilization 56.3%, four-state reset passed, scan
shift through two chains of 5,235 flops, idle power 5.9% of full load (6.97 of 118.58 mW, four
lanes parked), strap and via current at most 42.9% of the DC limit (``VSS``, Metal1).

Hand-off
--------

Every view names ``cahaba4`` and read back without a warning (``check_views``).
The pad list, the pad-to-lead list, the SRAM clock notes at three corners and the bond diagram are
byte-equal to those of run ``cahaba4-handoff-1`` (``runs/cahaba4-pads.txt``,
``runs/cahaba4-pad-leads.txt``, ``runs/cahaba4-sram-clock.txt``, ``images/cahaba4-bond.png``)::

   bond_diagram: 76 wires on 76 of 80 leads, free leads 24 37 38 63
   bond_diagram: longest wire 1773 um (pad 3, lead 21), limit 2500 um
   bond_diagram: smallest angle 38.1 deg (pad 27, lead 77), limit 40 deg
   bond_diagram: crossings 0
   bond_diagram: pinout against runs/release1-pads.txt and runs/release1-pad-leads.txt: 0 differences
   check_views: every view read back without a warning

The SRAM clock note at the slow corner: ``clk`` registers 2.160 to 2.429 ns, the eight SRAM clock
pins 1.891 to 2.102 ns, spread over both 0.538 ns.
The final timing report (``final.rpt``) was written on the hand-off SPEF.

``make bond`` fails on two north wires (pads 27 and 40) at 38.1 degrees against the assumed 40; the
rule was not relaxed, and the miss stays open (``doc/package.rst``).

Release 1.0 on the same commit
------------------------------

``make check-release`` rebuilt release 1.0 from commit 518dcc8 beside this commit's three-lane
chip, at eight threads::

   Verdict: EQUIVALENT (exit 0), mode strict, register by register
   ea8b1b1311360b3e...  build/release/source/build/flow/synth.v
   ea8b1b1311360b3e...  build/release/current/synth.v
   85a8cd0a89cbea78...  build/release/source/build/flow/final.def
   85a8cd0a89cbea78...  build/release/current/final.def
   check-release: the three-lane netlist is proven equal to release 518dcc8's and its final DEF matches

``make check-release-fault`` then found the changed gate (NOT-EQUIVALENT, exit 1) and the moved cell.
So run ``release-1`` stands for ``cahaba``.

Not run
-------

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The whole sign-off of ``cahaba`` on this commit, which ``make check-release`` stands in for.
- A bond diagram on a real package drawing.
- ``--record``, since the record passed as committed.
