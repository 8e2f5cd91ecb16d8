Hand-off
========

``make handoff`` writes the views of the routed chip into ``build/flow/handoff/`` from the final
layout.
The figures below are those of run ``route-13``.

==========================  =====================================================================
File                        Content
==========================  =====================================================================
``cahaba.gds``              the layout with seal ring and fill, top cell ``cahaba``
``cahaba.v``                the netlist, without fill, bond pads, corners and pad fillers
``cahaba.spef``             parasitics of the final DEF by the open extractor (nominal RC)
``cahaba_func.sdc``,        the constraints of both modes
``cahaba_shift.sdc``
``cahaba.lef``              an abstract of the die, with every port on its bond pad
``slow/``, ``typ/``,        a timing model of the ``func`` mode at each corner, from the nominal
``fast/cahaba_*.lib``       parasitics, with the board's driver and load left to the tables
``pads.txt``                the pad list in ring order (``scripts/report_pads.tcl``)
``sram_clock.txt``          clock arrival at each SRAM against its port registers
                            (``scripts/report_sram_clock.tcl``)
==========================  =====================================================================

The timing models were read back by OpenSTA without error.
Because ``fwd_clk`` is a generated clock defined on its own output port, the model generator also
wrote two arcs of ``fwd_clk`` related to itself in each model, and the reader warns about each of
these (timing group from output port).
The arcs related to ``clk`` carry the outputs' timing; the others should be ignored.

Pads
----

The 76 pads run 26 on the west edge, 14 on the north, 24 on the east and 12 on the south, with
the 18 supply pads spread over all four edges.
``runs/route13-pads.txt`` is the pad list of run ``route-13`` as ``make handoff`` wrote it: for
each pad its number in ring order (west edge south to north, then north, east and south), side,
centre, cell and the port or supply that it carries.
The bond diagram depends on the package's lead frame and is not part of this hand-off.

SRAM clock pins
---------------

Each SRAM's clock pin is hung one or two levels up its port registers' branch of the tree, so that
it takes the clock before the registers that launch its address, data and controls and the
registers that capture its read data.
At the slow corner in ``func`` mode, on the extracted layout of run ``route-13``
(``runs/route13-sram-clock.txt``):

=====  ==========  ==========  ==========  ====================
Lane   SRAM clock  Launching   Capturing   SRAM ahead of the
       pin         registers   registers   registers
=====  ==========  ==========  ==========  ====================
0      1.887 ns    2.221 ns    2.222 ns    0.33 ns
1      1.913 ns    2.238 ns    2.237 ns    0.32 ns
2      1.933 ns    2.252 ns    2.257 ns    0.32 ns
=====  ==========  ==========  ==========  ====================

The two SRAMs of a lane share a clock net, and their registers' means differ by less than 7 ps.
The early clock gives the read data, the SRAM's binding path, 0.32 ns more to reach its capture
registers, and takes as much from the setup of address and data into the SRAM, which has more to
spare.
Hold is closed by hold cells at both ends, and the worst hold slack of the whole sign-off (run
``signoff-1``) is +0.086 ns at the fast corner.
