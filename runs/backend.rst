Clock tree, routing and GDS
===========================

Runs ``route-3`` to ``route-9`` and ``drc-7``, on the placed database of ``place-1``.
Slack figures come from ``signoff run signoff/cahaba.toml --only slack,electrical`` (and the
timing and layout groups where named), on OpenROAD's extraction.
The layout tool's own extraction gives every pad net about 1.85 pF and reads about -1.35 ns on port
paths, so its reports are not used to judge timing.

Clock tree
----------

The builder alone made a tree 29 levels deep, with 2,254 buffers and 0.50 ns of skew.
The plan's structure replaced it: a trunk of three buffers from the clock pad (x about 377 um)
north to a root at (861, 1374) um, the lane and unit gates at the root, and leaves of at most
eight sinks.
A buffer distance of 300 or 600 um made the tree 0.6 or 0.2 ns later, so none is set.
The SRAMs hang one or two levels up their port registers' tree, which puts their clock pins 0.16
to 0.33 ns ahead of the registers.

========================================  =========
Figure (run ``route-9``)                  Value
========================================  =========
Insertion delay, pad to latest sink       1.635 ns
Skew                                      0.382 ns
SRAM clock ahead of the flops' mean       0.16 to 0.33 ns
Hold cells                                1,104 (1.81% of cell area)
Utilization after routing                 55.0%
========================================  =========

Routing
-------

Global routing has no overflow on the real capacity (Metal2 32%, Metal3 24%, Metal4 21%, Metal5 12%
used), and detailed routing ends with no violation in 38 to 84 s.

=======  =========  ==============  ============================================================
Run      Setup      Hold            Cause and fix
=======  =========  ==============  ============================================================
route-3  -0.107 ns  -0.16 ns, fast  hold at lane 1's error SRAM ``A_DIN``: the layout tool saw
                                    62 fF on the launch net where OpenROAD sees 9 fF. Hold
                                    repair now takes 0.3 ns of uncertainty at SRAM clock pins
route-4  -0.107 ns  +0.011 ns       setup at ``spi_mosi``, and two clock nets at fanout 9 where
                                    both SRAMs of a lane were hung. The hang-up now keeps to 8
route-5  +0.021 ns  +0.011 ns       two pins over 300 fF, where a lane 0 channel flop drives the
                                    statistics across the south stack. Wires over 500 um are now
                                    cut
route-6  +0.023 ns  +0.005 ns       timing, placement, macros, grid, antenna and routing pass
route-9  +0.023 ns  +0.005 ns       a clean build of commit f98247d: slack 42 of 42, electrical
                                    19 of 19, routing 6 of 6
=======  =========  ==============  ============================================================

.. image:: images/run9-route.png
   :width: 320

GDS and DRC
-----------

The GDS merges the cells, pads, bond pads and SRAMs under the top cell ``cahaba``, with the kit's
seal ring and fill.
On run ``route-6``'s GDS the kit deck (main rules, no extra rules, no density) ran for 57 minutes:

====================  =======  =====================================================
Rule                  Markers  Where
====================  =======  =====================================================
metal1_pin_Offgrid    6,144    inside the six kit SRAM layouts, on their own pins
Pad.fR (M2 to TM2)    914      bond pad against its I/O cell, noted and not counted
                               by the sign-off
other rules           0
====================  =======  =====================================================

Density with the project's metal fill in the core passes every metal rule.
Activ (31.5%) and GatPoly (12.1%) stay under their minimum until the kit's Activ and poly fill is
added, which measured 43.0% and 19.1% on its own.
The GDS of run ``route-13`` carries both fills and the seal ring, and passes the sign-off's DRC,
density included, and LVS in run ``signoff-1`` (``runs/signoff-1.rst``). The kit's fill of Activ and
poly took 47 minutes of the GDS's 49.

The SPI inputs in shift mode
----------------------------

Run ``route-10`` (commit 6594f4a) stopped at the route stage's gate with shift hold -1.652 ns at
``u_core.u_spi.shift[0]``.
The new netlist gave a new tree, and the builder had hung the SPI clock mux's test input on a leaf
four levels below the root, so the SPI flops were clocked 0.6 ns after the other registers in
``shift`` (2.170 ns against the data's 0.333 ns).
Hold delay for that at the fast corner costs three times as much at the slow corner, which the
``func`` budget of the same inputs (about 2.0 ns after the falling edge of ``spi_sclk``) could not
pay.

Run ``route-12`` (commits 262048a and 78b2282) moves the mux's test input, after the tree is built, to the tree
net where the mux output arrives earliest (the root net, 1.17 ns in place of 1.72 ns), and puts one
delay cell ahead of its functional input so that ``spi_sclk`` arrives about as late as ``clk``.
The SPI data changes on the falling edge, so the later sampling costs no ``func`` hold.
Repair on the global routes no longer uses ``sg13g2_buf_1``, whose long nets round the SRAMs had
loaded ten pins over 300 fF.

=======  =======  ==========  =========
Mode     Corner   Setup       Hold
=======  =======  ==========  =========
func     slow     +0.299 ns   +0.321 ns
func     fast     +1.491 ns   +0.086 ns
shift    slow     +8.633 ns   +0.321 ns
shift    fast     +13.044 ns  +0.086 ns
=======  =======  ==========  =========

Electrical 19 of 19, clocks 16 of 16, constrained 19 of 19 and routing 6 of 6 pass; insertion
1.832 ns, skew 0.374 ns (extracted inside the check's session; 2.275 and 0.388 ns on the open
extractor's SPEF, see ``runs/signoff-1.rst``), hold cells 1.59%, utilization 54.8%.
Run ``route-13`` (commit 676556e) adds the ECO stage that routes again the one net that the open
extractor could not follow from the DEF, and the whole sign-off ran on it as ``signoff-1``.

Open
----

- The layout tool's repair after routing stopped with an internal error, so repair runs only on the
  global routes.
