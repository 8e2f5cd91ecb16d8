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
The whole GDS with both fills has not been built end to end, and the sign-off's own DRC and LVS
have not run on any GDS.

Open
----

- Since the reset bypass moved into kit multiplexers (commit 6594f4a) the route stage stops at its
  timing gate: in ``shift`` the SPI inputs need about 1.6 ns of hold delay, because the ports are
  timed from the ideal clock edge while the SPI flops' clock comes through the tree, and the same
  delay then breaks the ``func`` setup budget of 2.5 ns after the falling edge of ``spi_sclk``.
- The layout tool's repair after routing stopped with an internal error, so repair runs only on the
  global routes.
