Whole sign-off after the clock change
=====================================

Run ``signoff-3``: ``make signoff THREADS=8`` in a fresh clone of commit 125f088, which holds the
clock tree change of run ``route-14``.
It built synthesis, the layout, the GDS with seal ring and both fills, ran the whole sign-off and
then the project's own checks, in 94 minutes.
The final DEF is byte-equal to that of ``route-14`` built in the working tree.
The verdict is ``SIGNOFF OPEN``: 29 checks pass, and the mutant check is the one open item.

.. image:: images/route14-final.png
   :width: 320

The layout of ``route-14``, drawn by ``flow/image.tcl``.

Sign-off
--------

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  slack        39 of 39 items passed, 318 s
   PASS  clocks       16 of 16 items passed, 445 s
   PASS  gatesim      18 of 18 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1758 s
   OPEN  mutants      1 of 2 items passed, 1996 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN cahaba (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

================================  ====================  ====================
Figure                            signoff-1 (route-13)  signoff-3 (route-14)
================================  ====================  ====================
``clock_skew_ns``                 0.666                 0.316
``clock_latency_ns``              2.137                 2.145
``port_skew_ns``                  0.577                 0.228
``clock_slew_ps``                 71.8                  67.8
Setup slack                       +0.299 ns             +0.245 ns
Hold slack                        +0.086 ns             +0.065 ns
Die area                          5,721,408 um2         5,721,408 um2
Cell area                         914,946 um2           914,354 um2
Power, full load (typical)        94.0 mW               94.0 mW
IR drop, VDD                      0.54%                 0.54%
DRC, LVS                          3 of 3, 23 of 23      3 of 3, 23 of 23
Mutants, all / control            24 of 30 / 19 of 20   24 of 30 / 19 of 20
================================  ====================  ====================

The die outline goal (at most 5,722,000 um2) passes among the four goals.
The mutant figures are those of the design's nine bench runs; the runs added afterwards are in
``runs/mutants-1.rst``.

Own checks
----------

``make check-layout checks`` on the same build, all clean:

- Clocks, every tree in both modes at the three corners (``make check-clock``): the largest spread
  is 0.310 ns, ``clk`` in ``shift`` at the slow corner, and the largest insertion 2.286 ns; the
  SRAM pins lead the earliest register of ``clk`` by at most 0.25 ns. The table per clock, mode and
  corner is in ``runs/route-14.rst``.
- Hold cells 933, 1.56% of the cell area; utilization 54.8%.
- Four-state reset passes; the scan shift passes through chains of 4,087 and 4,088 flops.
- Idle power 7.078 mW, 7.8% of the 90.557 mW full load of the standard cells.
- Strap and via current: at most 44.5% of the DC limit (Metal1 on VDD).

Not run
-------

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The fault cases of the own checks were not part of this run; each was seen to fail on its bad
  input when it was written (``runs/route-14.rst`` for the clock check).
