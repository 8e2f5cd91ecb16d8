Floorplan and placement of the four-lane derivative
===================================================

Run ``cahaba4-place`` (commit 2a658ab) placed ``cahaba4`` with the floorplan that the script derives
from the lane count: with two SRAM pairs in the north stack, a band along the north edge for the SPI
logic, the register file and the lock state machine, and lane bands sized from their cells.

.. image:: images/cahaba4-place.png
   :width: 320

The legal placement, drawn by ``flow/image.tcl`` with the supply mesh left out.

Floorplan
---------

The core is 1,514.4 by 2,271.8 um (3:2, 52% of 872,115 um2 of cells, 170,971 um2 of scan growth
and 745,444 um2 of SRAM at the first synthesis) and the die 2,255 by 3,013 um.
Each SRAM stack is 735.1 um tall (two pairs of 357.6 um, a 20 um clearance), which leaves a gap of
801.6 um between them for the energy unit, the loop filters and the lock statistics.
At a band density of 0.6 the north band is 283.5 um tall, each lane band about 397 um, and the
middle band, from 1,164.2 to 1,564.9 um above the core's south edge, holds capture, the PN generator
and the NCO in its western half beside the ADC pads and the gap's units in the rest.
The SPI logic takes the western 300 um of the north band, under its pads.

Timing at placement
-------------------

Slow corner, ideal clocks, scan flops, clock gates, 5% OCV and 0.2 ns of setup uncertainty
(``build/cahaba4/flow/place.rpt``):

=====================================================  ============  ===============================
Placement                                              func setup    Worst endpoint
                                                       WNS (ns)
=====================================================  ============  ===============================
Three-lane floorplan at four lanes (register file in   +0.190        ``u_spi.miso_shift`` recovery
the middle band)                                                     from ``spi_cs_n``
North band                                             -0.721        ``u_energy.sideband_limit[26]``
                                                                     from ``u_regs.ratios_reg[0]``
North band, long wires buffered at placement           -0.671        the same
North band and the energy unit's setting registers     -0.218        ``u_nco.carrier_next[31]`` from
(commit 2a658ab)                                                     ``u_regs.g_wide[1]``
=====================================================  ============  ===============================

The limit is 5% of the period, -0.365 ns.
With the register file in the north band, the sideband and slip limits' 28-bit adders took the ratio
bits straight from ``u_regs.ratios_reg``, over 1,020 um of wire: 0.79 ns to reach the unit and
6.6 ns of ripple adder after it.
The adder is as synthesis built it for a short wire, so the cause is the wire in front of deep
logic, and the fix is in the RTL: from four lanes on the energy unit takes its shift and ratio
settings into registers of its own (``g_setting_stage``), which reset to the register file's
values.
The three-lane chip keeps the direct connection, and its synthesis stays byte-equal to release 1.0's.
The paths from the register file to the NCO, the loop filters and the PN generator come within the
limit (-0.218, +0.006 and +0.172 ns) and are left to the repair after the clock tree.

An early four-lane placement had been reported to miss by 0.99 ns on the energy unit's path from
``scaled_i`` to ``power[47]`` (squares of lane 1).
It was read at each placement above and was not reproduced: +0.896 ns at the first and +0.752 ns
at the last, with about 6.0 ns of multiplier and adder inside the unit against 6.72 ns required.
That logic fits its cycle, so no stage was added there, and the false-lock latency keeps the same
stages in both builds.

SPI inputs
----------

The SPI input was release 1.0's worst path.
At the last placement (ideal clocks, ``report_checks -from {spi_cs_n spi_mosi}``):

======================================================  ==========
Path                                                    Slack (ns)
======================================================  ==========
``spi_cs_n`` to ``u_spi.miso_shift[20]`` reset          +0.005
(recovery)
``spi_mosi`` to ``u_spi.write_data_reg[0]``             +0.604
``spi_mosi`` to ``u_spi.command[0]``                    +0.643
======================================================  ==========

The recovery path from ``spi_cs_n`` is 0.80 ns through the input pad and four buffers into 125
registers; it gains from the clock tree, as in release 1.0, where the routed layout met it by
+0.245 ns.

What was not checked here
-------------------------

Hold is not judged at placement.
The band density of 0.6 was chosen as the global placement's density and not tried at other values.
