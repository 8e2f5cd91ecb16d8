Clock spread in shift mode
==========================

Run ``route-14`` (commit 125f088) moves the SPI test clock mux's ``clk`` input down the tree, so
that the SPI registers no longer take ``clk`` 0.67 ns before the others in ``shift`` mode.

.. image:: images/route14-final.png
   :width: 320

The layout of ``route-14`` with the supply mesh left out, drawn by ``flow/image.tcl``.

Cause
-----

The whole sign-off of ``route-13`` (run ``signoff-1``) gave ``clock_skew_ns`` = 0.666 ns, over the
0.6 ns target.
Its arrivals per clock, mode and corner show where: ``clk`` in ``shift`` mode at the slow corner,
1.530 ns at ``u_core.u_spi.write_data_reg[16]`` against 2.196 ns at
``u_core.g_lane[2].u_lane.ring[233]``.
In ``func`` every tree was within 0.15 ns.

In ``shift`` the SPI clock mux selects ``clk``, and the 125 SPI registers take it through the mux.
Since run ``route-12`` the tree step moved the mux's ``clk`` input to the tree net on which it
arrives earliest, the root net, to spare hold delay on the SPI inputs in ``shift``.
That put the whole SPI branch four levels of the tree ahead of the other registers.

Fix
---

The tree step now tries each net from the mux's own leaf up to the root, with the mux's functional
arc disabled so that every register's arrival is that of ``clk``, and keeps the highest net on
which the spread of ``clk`` stays within ``clock_test_skew`` (0.3 ns, half the target, to leave room
for routing and the faster corners).
On the new tree (``build/flow/reports/cts_test_clocks.txt``, placement estimates at the slow
corner):

=======  ====================  ===========  ===========
Levels   SPI registers         Others,      Spread
up       (ns)                  latest (ns)  (ns)
=======  ====================  ===========  ===========
0        2.124 to 2.172        2.181        0.067
1        1.915 to 1.963        2.181        0.266
2        1.805 to 1.852        2.181        0.376
3        1.694 to 1.742        2.181        0.486
4        1.577 to 1.624        2.181        0.604
=======  ====================  ===========  ===========

One level up was chosen.
The functional input still gets a delay cell to bring ``spi_sclk`` about as late as the test input.

The first global route of the new tree then ended at -1.162 ns on a lane's history word
(``u_core.g_lane[1].u_lane._09824_``, an ``a22oi_1`` driving 0.341 pF), although the repair before
it had closed every path: the end of the incremental route had taken that net round the overflow.
Global route now runs a second round of repair on the rerouted nets, and came out at +0.228 ns.

Results
-------

Arrivals of register clock pins (late, derate included; SRAM pins left out) as the sign-off read
them, ``signoff-1`` on ``route-13`` against ``signoff run --only slack,electrical,clocks,constrained,routing``
on ``route-14`` (``build/so14``):

=========  =====  ========  ==================  ==================  =======  =======
Clock      Mode   Corner    route-13 (ns)       route-14 (ns)       Spread   Spread
                                                                    before   after
=========  =====  ========  ==================  ==================  =======  =======
clk        func   slow      2.059 to 2.196      2.063 to 2.209      0.138    0.146
clk        func   typical   1.298 to 1.417      1.300 to 1.414      0.119    0.114
clk        func   fast      0.862 to 0.964      0.863 to 0.951      0.103    0.088
adc_clk    func   slow      1.604 to 1.647      1.601 to 1.635      0.043    0.034
adc_clk    func   typical   1.015 to 1.041      1.014 to 1.035      0.026    0.021
adc_clk    func   fast      0.671 to 0.686      0.670 to 0.683      0.015    0.013
spi_sclk   func   slow      1.683 to 1.728      1.684 to 1.729      0.045    0.045
spi_sclk   func   typical   1.057 to 1.085      1.057 to 1.085      0.028    0.028
spi_sclk   func   fast      0.703 to 0.721      0.703 to 0.722      0.018    0.018
clk        shift  slow      1.530 to 2.196      1.893 to 2.209      0.666    0.316
clk        shift  typical   0.976 to 1.417      1.199 to 1.414      0.441    0.215
clk        shift  fast      0.664 to 0.964      0.809 to 0.951      0.300    0.142
=========  =====  ========  ==================  ==================  =======  =======

In ``shift`` the test clock muxes put every register on ``clk``, so ``adc_clk`` and ``spi_sclk``
reach none there.

The project's clock check (``make check-clock``) now reads every clock in both modes at the three
corners, one session each, with the open extractor's SPEF of the final DEF.
It measures insertion from the clock port and so reads about 0.08 ns later than the sign-off, with
the same spreads within 0.01 ns.
On ``route-13`` it failed as it should: ``fault: shift slow clk spread 0.672 ns is over 0.6 ns``.
On ``route-14``:

=========  =====  ========  ==========  ========  ======================
Clock      Mode   Corner    Insertion   Spread    SRAM pins ahead of the
                            (ns)        (ns)      earliest register (ns)
=========  =====  ========  ==========  ========  ======================
clk        func   slow      2.286       0.139     0.21 to 0.25
clk        func   typical   1.501       0.120     0.10 to 0.12
clk        func   fast      1.038       0.102     0.05 to 0.06
adc_clk    func   slow      1.721       0.035
spi_sclk   func   slow      1.831       0.046
clk        shift  slow      2.286       0.310     0.04 to 0.07
clk        shift  typical   1.501       0.223     0.00 to 0.02
clk        shift  fast      1.038       0.157     0.00 to 0.01
=========  =====  ========  ==========  ========  ======================

The typical and fast rows of ``adc_clk`` and ``spi_sclk`` are within 0.03 ns of spread as well
(``build/flow/reports/clock/``).

Timing, hold cells and area stayed where they were:

=======================  ================  ================
Figure                   route-13          route-14
=======================  ================  ================
Setup, worst (func slow) +0.299 ns         +0.245 ns
Hold, worst (fast)       +0.086 ns         +0.065 ns
Hold cells               1.59%             1.56%
Utilization              54.8%             54.8%
=======================  ================  ================

The worst setup path is still ``spi_mosi`` into ``u_core.u_spi.command[0]``, and the worst hold is
the scan path into ``u_core.u_energy.tracked_power[0]`` at the fast corner.
Electrical 19 of 19, slack 39 of 39, constrained 19 of 19 and clocks 16 of 16 passed on
``route-14``.
The SRAM clock pins stay ahead of their port registers, as planned; their figures against the
launching and capturing registers at the three corners are in the hand-off note.
