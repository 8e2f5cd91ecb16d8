Release 1.0 run
===============

Run ``release-1`` is the release run of commit 518dcc8, in a fresh clone:

1. ``make signoff THREADS=8``: synthesis, the layout to a sealed, filled GDS, the whole sign-off and
   the project's own checks, in 86 minutes. The final DEF is byte-equal to that of ``route-14`` and
   ``signoff-3``.
2. ``signoff run signoff/cahaba.toml --release -j 8 --out build/signoff/release`` on the same build.
3. ``signoff run signoff/cahaba.toml --record --only bench,size,exceptions,slack,power,routing -j 4
   --out build/signoff/record`` and ``--record --only placement``, which wrote ``runs/signoff.csv``
   with this layout's figures. The sign-off refuses ``--record`` together with ``--release``
   (``SIGNOFF ERROR: CI and releases compare figures with the record``), so these ran on their own.
4. ``make -j 3 THREADS=4 handoff``, which wrote every hand-off view and read each back without a
   warning.

.. image:: images/route14-final.png
   :width: 320

The layout of ``route-14``, drawn by ``flow/image.tcl``.

Whole sign-off
--------------

::

   PASS  bench        17 of 17 items passed, 54 s
   PASS  slack        39 of 39 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  routing      6 of 6 items passed, 1523 s
   PASS  gatesim      24 of 24 items passed, 1676 s
   PASS  lvs          23 of 23 items passed, 1887 s
   PASS  drc          3 of 3 items passed, 2081 s
   OPEN  mutants      1 of 2 items passed, 2091 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN cahaba (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

With the release bars:

::

   FAIL  mutants      1 of 2 items passed, 1745 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 1773 s
   PASS  drc          3 of 3 items passed, 1802 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL cahaba (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release an open item fails, so the pending mutant row turns the verdict into ``SIGNOFF FAIL``
(exit 1).
Every other check passed with the release bars.

===================================  =====================================================
Figure                               release-1
===================================  =====================================================
Cells after synthesis                34,795
Die                                  2,079 x 2,752 um, 5,721,408 um2
Setup / hold slack                   +0.245 ns (func, slow) / +0.065 ns (fast)
``clock_skew_ns``, ``clock_latency``  0.316 ns, 2.145 ns
Power, full load (typical)           94.0 mW, 4.4 mW of it in the pads
IR drop                              0.54% VDD, 0.42% VSS
DRC, LVS                             3 of 3 (density included), 23 of 23
Bench, gate-level runs               12 runs, 24 of 24 gate-level items
Coverage, lines / branches           99.5% / 99.6%
Mutants, all / control               24 of 30 / 20 of 20
===================================  =====================================================

Own checks
----------

In the same ``make signoff``, all clean: every clock tree within 0.310 ns of spread and 2.286 ns
of insertion in both modes at the three corners, hold cells 1.56%, utilization 54.8%, four-state
reset, scan shift through 4,087 and 4,088 flops, idle power 7.8% of full load, strap and via
current at most 44.5% of the DC limit.

Each own check's fault case was run on the same layout (``route-14`` in the working tree, whose
final DEF is byte-equal), and each check failed on its bad input as it must:

===========================  ======  ===========================================================
Target                       Time    Fault found
===========================  ======  ===========================================================
``check-layout-faults``      80 s    clock insertion and spread, hold cells, empty rows
``check-views-fault``        58 s    a self-related ``fwd_clk`` arc, a SPEF of another netlist,
                                     a LEF pin on an unknown layer
``check-bond-fault``         7 s     crossing, too long, too steep, cavity too short, two signals
                                     on one lead
``report-exceptions-fault``  68 s    an exception that covers no endpoint
``check-formal-fault``       538 s   each of the three proofs on its bad input
``checks-faults``            365 s   reset, scan, power and strap-current faults
===========================  ======  ===========================================================

Hand-off
--------

``make handoff`` took 3 minutes (``-j 3``).
Every view read back without a warning.
The bond diagram and the exception counts equal those of ``route-13`` byte for byte, since the pads
and constraints did not move; the pad list with leads is ``runs/release1-pad-leads.txt``, the pad
list ``runs/release1-pads.txt`` and the SRAM clock notes at three corners
``runs/release1-sram-clock.txt``, each as ``make handoff`` wrote it (``scripts/report_pads.tcl``,
``scripts/bond_diagram.py``, ``scripts/report_sram_clock.tcl``).

Not run
-------

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- A bond diagram on a real package drawing.
