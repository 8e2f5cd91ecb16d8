First placement
===============

Run ``place-1``, commit b7b14f8, ``LANES`` = 3.

The flow ran from synthesis through the floorplan, scan swap, power grid, global placement with the
chains stitched by location, and detailed placement.
The core is 1,338 by 2,011 um (3:2), sized at 52% of the first synthesis' cell and SRAM area, and the
die is set by the 26 west pads rather than by the core.
The six SRAMs stand in a column flush with the east core edge, each lane's pair mirrored about its
120 um channel.

============================================  ============
Figure                                        Value
============================================  ============
Cells after synthesis                         34,768
Cells placed (with repair buffers)            40,194
Utilization (cells and SRAMs over the core)    52.8%
Scan chains                                   4,087 and 4,088 flops
Setup, ``func``, slow corner, ideal clocks    +0.048 ns
Setup, ``shift``, slow corner                 +8.775 ns
TNS in both modes                             0
============================================  ============

The target was a slack no worse than -0.365 ns in ``func`` (5% of the period) and met in ``shift``.

The worst ``func`` paths by unit:

========  ========  ==============================================================
Unit      Slack     Path
========  ========  ==============================================================
lane 2    +0.048    ``ring[1]`` to the error scaler input, the early-minus-late
                    difference as a carry chain of about 40 gates
SPI       +0.12     ``spi_cs_n`` recovery, the pad 370 um away behind 4 buffers
lane 1    +0.22
energy    +0.63
========  ========  ==============================================================

An earlier try at four lanes missed the clock by 0.99 ns on the energy unit's ``scaled_i`` to
``power[47]``, and the SPI unit without a region of its own missed by 0.315 ns on its input paths.
A 300 by 120 um region for the SPI unit in the north-west corner, near its pads, took ``func`` to a
positive slack.

Not checked at this stage: hold, clock tree, routing.
