Hand-off
========

``make handoff`` writes the views of the routed chip from its final layout (``final.def``,
``final.v`` and ``final.gds``), so every view follows the layout when it is routed again.
Each build has its own views, named after its top module, so that no view of the four-lane
derivative shares a cell or file name with those of release 1.0:

=============  ==================================  ============================================
Build          Command                             Views
=============  ==================================  ============================================
``cahaba``     ``make handoff``                    ``build/flow/handoff/``, files ``cahaba*``
``cahaba4``    ``make handoff DESIGN=cahaba4``     ``build/cahaba4/flow/handoff/``, files
                                                   ``cahaba4*``
=============  ==================================  ============================================

The corners are extracted, modelled and reported in sessions of their own, which ``make -j 3
handoff`` runs side by side.
The figures below are those of run ``release-1.3``, ``make signoff`` and ``make handoff`` for
both builds from a clean checkout of the release commit e79a16a, unless they name another run.
Releases 1.0 (run ``release-1``, commit 518dcc8) and 1.2 (run ``release-1.2``, commit 6019ef9) are
kept for comparison where a figure names them, and release 1.1's derivative (run
``cahaba4-handoff-1`` on the layout of run ``cahaba4-route-1``, and run ``release-1.1``) where a
figure names it.

In the table, TOP stands for the build's top module, ``cahaba`` or ``cahaba4``.

==================================  ==============================================================
File                                Content
==================================  ==============================================================
``TOP.gds``                         the layout with seal ring and fill, top cell TOP
``TOP.v``                           the netlist, without fill, bond pads, corners and pad fillers
``TOP.lef``                         an abstract of the die, with every port on its bond pad
``TOP_func.sdc``,                   the constraints of both modes
``TOP_shift.sdc``
``TOP_model.sdc``                   the constraints from which the timing models are written
``TOP_slow.spef``,                  parasitics of the final DEF at maximum, nominal and minimum RC
``TOP_typ.spef``,
``TOP_fast.spef``
``TOP_slow.lib``,                   a timing model of the ``func`` mode at each corner, from that
``TOP_typ.lib``,                    corner's parasitics, library ``TOP_slow`` and so on
``TOP_fast.lib``
``sram_clock_slow.txt``,            clock arrival at each SRAM against its port registers at each
``sram_clock_typ.txt``,             corner (``scripts/report_sram_clock.tcl``)
``sram_clock_fast.txt``
``reset_tree_slow.txt``,            recovery and removal of the datapath reset in ``func`` at each
``reset_tree_typ.txt``,             corner, from its launching register through its tree
``reset_tree_fast.txt``             (``scripts/report_reset_tree.tcl``)
``pads.txt``                        the pad list in ring order (``scripts/report_pads.tcl``)
``bond.png``, ``pad_leads.txt``     the bond diagram and the pad-to-lead list (``make bond``)
==================================  ==============================================================

Both builds read the same constraints in ``constraints/``, which name no design, and each copies
them under its own name.
``make handoff`` also counts the endpoints under each timing exception on the final layout
(``make report-exceptions``, into the build's ``exceptions/`` folder).

Builds
------

The derivative has the same pinout, package, clocks, modes and constraints as release 1.0.
The figures that differ at the hand-off are these, on release 1.3:

============================================  ==========================  ==========================
Figure                                        ``cahaba``                  ``cahaba4``
============================================  ==========================  ==========================
Die                                           2,079 by 2,752 um           2,255 by 3,013 um
SRAMs                                         6                           8
Power, full load, typical                     72.79 mW                    92.81 mW
Power in the pad cells                        4.38 mW                     4.39 mW
Core current, each of four ``VDD`` pads,      14 mA                       18 mA
an estimate
Static IR drop, worst rail                    0.42%                       0.50%
SRAM clock pin ahead of its registers, slow   0.135 to                    0.138 to
                                              0.267 ns                    0.377 ns
Spread of ``clk``, registers and SRAM pins,   0.334 ns                    0.455 ns
slow, hand-off's parasitics (SRAM clock
note)
The same on the open extractor's parasitics   0.418 ns                    0.474 ns
(``make check-clock``, worst of both modes)
Timed endpoints, both modes                   50,149                      64,257
Smallest bond wire angle (assumed rule 40)    40.6                        40.6
                                              degrees                     degrees
============================================  ==========================  ==========================

The power comes from a simulation without cell delays, so glitch power is not counted.
In releases 1.0 and 1.2 the full load was 94.0 mW (``cahaba``) and 121.1 mW (``cahaba4``), 4.4 mW
of it in the pad cells of each, which gave about 19 mA and 24 mA for each ``VDD`` pad, and the IR
drop 0.54% and 0.68%.

The spread is given in two counts at the slow corner: the SRAM clock note's own (``func``, on the
hand-off's SPEF) and that of ``make check-clock`` (the worst of both modes, on the open extractor's
parasitics of the final DEF).
The larger of the two is the one that the specification's 0.6 ns is held to.
In release 1.0 it was 0.384 ns (``make check-clock`` on the layout rebuilt from its commit, run
``cahaba3-equal``; release 1.0's note, ``runs/release1-sram-clock.txt``, was written before the
note counted the spread), and in release 1.2's derivative 0.536 ns in the note against 0.505 ns
from ``make check-clock`` (release 1.1: 0.538 and 0.510 ns).
In release 1.3 ``make check-clock`` gives the larger in both builds, on ``clk`` in ``shift``.

The core current is the full-load power less the pads' share at 1.2 V, shared evenly by the four
``VDD`` pads, an estimate since the current of each pad was not analysed.
The derivative's netlist, LEF and timing models have the same ports, with the same directions, as
those that ``make handoff`` wrote on release 1.0's layout.

Parasitics
----------

Each corner's SPEF is extracted from the final DEF by OpenROAD's extractor with the flow's rules,
which are the PDK's calibrated OpenRCX set, and with each via's resistance from its cut layer in
the technology LEF.
The maximum RC takes the extracted capacitance 12% up and the minimum 12% down, with the same
resistance at all three corners, which is how the sign-off reads its parasitics.
On run ``route-13`` the slow corner's SPEF held the same net capacitances as the sign-off's own, to
within rounding (691.4 pF over all nets).
The PDK also holds maximum, nominal and minimum rules made with open tools.
These give about 2.8 times the capacitance of the calibrated set and about 0.6 ns more clock
insertion delay at the slow corner, so they are not used.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with only that
corner's Liberty of the cells, pads and SRAM loaded and that corner's SPEF read.
With several corners loaded, every model would take the slow corner's delays.
The models are written from ``constraints/cahaba_model.sdc`` (handed over as ``TOP_model.sdc``),
which holds the ``func`` mode's clocks, case analysis, port delays and exceptions with three
differences:

- ``fwd_clk`` is an output timed from ``clk``, like the data that it forwards, and not a generated
  clock on its own port.
- The board's driving cell and load are left out, because the tables are indexed by them.
- There is no derate and no clock uncertainty, which the reader sets at its own level.

Every forwarded output and ``fwd_clk`` itself have a rising-edge arc from ``clk``, tabulated from 1
to 15 pF, so the board times its capture on ``fwd_clk`` from the two arcs.
``spi_miso`` has its arc from ``spi_sclk``, the ADC and SPI inputs have setup and hold against their
own clocks, ``rst_n`` has setup against ``clk`` and ``spi_sclk``, and each clock input carries its
insertion delay.
``scan_mode``, ``scan_en`` and ``scan_out`` have no arc, since the ``func`` mode holds the test pins
low.
The output delays of the model's constraints only mark the ports as timed, and the arcs do not
depend on them.

Reading the views back
----------------------

``make handoff`` ends with ``scripts/check_views.tcl``, which reads every view back in a session of
its own:

- each timing model alone in OpenSTA (``sta``),
- the LEF in the layout tool, on top of the technology LEF,
- the netlist in OpenSTA, linked with the PDK's Liberty of each corner and that corner's SPEF.

The check fails on any warning or error of a reader, on a session that does not close its report or
does not end within 10 minutes, on a driver with loads but no parasitics, on a net that the SPEF
covers only in part, and on a port that the netlist, the LEF or a model has and another lacks.
A driver without a load, or a port that runs straight into its pad cell under the bond pad, has no
wire and is passed (5,344 drivers on run ``route-13``, 6,323 on run ``cahaba4-handoff-1``, 6,322
on run ``release-1.2``, and 5,797 (``cahaba``) and 7,013 (``cahaba4``) on run ``release-1.3``).
On runs ``release-1``, ``cahaba4-handoff-1`` and ``release-1.2`` every view read back without a
warning, and the derivative's LEF read back as macro ``cahaba4`` of 2,255.0 by 3,013.0 um.
On run ``release-1.3`` every view of both builds read back without a warning.
``make check-views-fault`` runs the same check on a copy of the views with three faults
(``tests/cases/views_fault.tcl``): the slow model's ``fwd_clk`` arc related to ``fwd_clk`` itself,
the typical SPEF of another netlist, and a LEF pin on a layer that the technology lacks.
It passes only when the check fails and reports each of them, which it did on both builds' views.

=====================================  ======================================  ====================
View                                   Models from the ``func`` constraints    Models from
                                                                               ``cahaba_model.sdc``
=====================================  ======================================  ====================
Arcs of ``fwd_clk``                    two, related to ``fwd_clk`` itself      one, from ``clk``
Warnings of OpenSTA, each model        two (timing group from output port)     none
Read-back of LEF, netlist and SPEF     not run                                 no warning
=====================================  ======================================  ====================

Pads
----

The 76 pads run 26 on the west edge, 14 on the north, 24 on the east and 12 on the south, with
the 18 supply pads spread over all four edges.
Both builds have the same pads in the same order, with the same cells and ports, and only the
pads' positions differ with the die.
``scripts/report_pads.tcl`` writes the pad list (``pads.txt``) from the final DEF: for each pad its
number in ring order (west edge south to north, then north, east and south), side, centre, cell,
the port or supply that it carries, the port's direction in the netlist, and for an output the
drive current that the cell's Liberty gives (16 mA for every output).
``runs/release1-pads.txt`` is the pad list of run ``release-1``, ``runs/cahaba4-pads.txt`` that of
run ``cahaba4-handoff-1`` (release 1.1's derivative) and ``runs/release12-cahaba4-pads.txt`` that of
run ``release-1.2``.
Release 1.2 places the derivative's north pad row 38 um further in from the die edge than the other
edges, with the end pads of the north and west edges 1 um from their corners, so that its bond
wires meet the assumed angle rule (package manual, Lead frame fit of the derivative).

``make bond``, which ``make handoff`` runs, bonds the pads to the leads of an assumed 80-lead
ceramic flat pack and writes the bond diagram (``bond.png``) and the pad-to-lead list
(``pad_leads.txt``).
It fails when a wire breaks a bond rule, and when the pad list or the pad-to-lead list gives a pad
or a lead another port, cell, instance, side, direction or drive than release 1.0's lists do.
The package manual (Cahaba-LKD package and bond diagram) gives the assumed lead frame, the bond
rules, the lead of every pad and the wire figures (``runs/release1-pad-leads.txt`` for run
``release-1``, ``runs/cahaba4-pad-leads.txt`` for run ``cahaba4-handoff-1`` and
``runs/release12-cahaba4-pad-leads.txt`` for run ``release-1.2``).
On run ``cahaba4-handoff-1`` (release 1.1) the pinout matched release 1.0's in every pad and lead,
and ``make bond`` failed on the angle of two wires of the north edge, at 38.1 degrees.
On run ``release-1.2`` the pinout again matched release 1.0's in every pad and lead, and ``make
bond`` passed, with 40.6 degrees as the smallest angle (package manual, Lead frame fit of the
derivative).
Release 1.3 keeps both dies and pad rings as released.
On run ``release-1.3`` ``make bond`` compared the pinout with release 1.0's lists and found no
difference in either build, and gave 40.6 degrees as the smallest angle in both.

SRAM clock pins
---------------

Each SRAM's clock pin is hung one or two levels up its port registers' branch of the tree, so that
it takes the clock before the registers that launch its address, data and controls and the
registers that capture its read data.

Release 1.3
~~~~~~~~~~~

In release 1.3 each SRAM clock pin is hung at the net of the tree that brings it nearest 0.15 ns
ahead of its port registers, as the placement's estimate reads it, and a pin that the tree's levels
leave more than 0.1 ns ahead of that gets a buffer of its own.
Routing then adds more delay to the registers' leaves than to the SRAMs' nets, so most routed
leads at the slow corner are larger than the planned one, and the smallest, on an SRAM's earliest
register, is 0.135 ns (``cahaba``) and 0.138 ns (``cahaba4``).
The figures are the late arrivals, with the sign-off's 5% derate, in ``func`` mode on the extracted
final layout of run ``release-1.3``, each corner in a session of its own with its own SPEF (the
hand-off's ``sram_clock_slow.txt``, ``sram_clock_typ.txt`` and ``sram_clock_fast.txt``).
The fourth column gives the smallest and the largest lead of any SRAM on the earliest and the latest
of its own launching and capturing registers.

``cahaba``, six SRAMs:

======  =======================  ==================  =======================  =====================
Corner  SRAM clock pins, ns      Earliest SRAM pin   Each SRAM ahead of its   Spread over registers
                                 ahead of earliest   registers, ns            and SRAM pins, ns
                                 register, ns
======  =======================  ==================  =======================  =====================
slow    2.432                    0.126               0.135                    0.334
        to 2.531                                     to 0.267
typ     1.555                    0.062               0.080                    0.214
        to 1.614                                     to 0.166
fast    1.039                    0.031               0.049                    0.153
        to 1.077                                     to 0.113
======  =======================  ==================  =======================  =====================

``cahaba4``, eight SRAMs:

======  =======================  ==================  =======================  =====================
Corner  SRAM clock pins, ns      Earliest SRAM pin   Each SRAM ahead of its   Spread over registers
                                 ahead of earliest   registers, ns            and SRAM pins, ns
                                 register, ns
======  =======================  ==================  =======================  =====================
slow    2.298                    0.211               0.138                    0.455
        to 2.440                                     to 0.377
typ     1.466                    0.136               0.087                    0.292
        to 1.567                                     to 0.241
fast    0.982                    0.083               0.049                    0.196
        to 1.054                                     to 0.164
======  =======================  ==================  =======================  =====================

The spread over registers and SRAM pins is within the 0.6 ns of the specification in both builds,
and ``make check-clock`` on the open extractor's parasitics gives 0.418 ns and 0.474 ns at the
slow corner, the worse of both modes.
At the fast corner an SRAM leads its registers by at most 0.113 ns (``cahaba``) and 0.164 ns
(``cahaba4``), against at least 1.85 ns of clock-to-output in the SRAM's Liberty, so the read data
keeps its hold margin.
Hold is closed by hold cells at both ends, and the worst hold slack of the sign-off is +0.084 ns
(``cahaba``) and +0.067 ns (``cahaba4``).

Releases 1.0 and 1.2
~~~~~~~~~~~~~~~~~~~~

In release 1.0 the two SRAMs of a lane share a clock net.
The arrivals are the late ones, with the sign-off's 5% derate, in ``func`` mode on the extracted
final layout of run ``release-1``, each corner in a session of its own with its own SPEF
(``runs/release1-sram-clock.txt``).
The registers' columns give the mean of the lane's launching and capturing registers, and the last
column the SRAM's lead on the earliest and the latest of them.

======  ====  ==========  ==========  ==========  ===============
Corner  Lane  SRAM clock  Launching   Capturing   SRAM ahead
              pin         registers   registers   of registers
======  ====  ==========  ==========  ==========  ===============
slow    0     1.964 ns    2.309 ns    2.308 ns    0.33 to 0.37 ns
slow    1     1.985 ns    2.321 ns    2.318 ns    0.31 to 0.36 ns
slow    2     1.949 ns    2.282 ns    2.282 ns    0.31 to 0.35 ns
typ     0     1.265 ns    1.479 ns    1.477 ns    0.20 to 0.23 ns
typ     1     1.277 ns    1.485 ns    1.482 ns    0.19 to 0.22 ns
typ     2     1.259 ns    1.466 ns    1.467 ns    0.19 to 0.22 ns
fast    0     0.852 ns    0.993 ns    0.990 ns    0.12 to 0.15 ns
fast    1     0.860 ns    0.998 ns    0.994 ns    0.12 to 0.15 ns
fast    2     0.853 ns    0.991 ns    0.992 ns    0.12 to 0.15 ns
======  ====  ==========  ==========  ==========  ===============

Every SRAM takes the clock 0.12 to 0.37 ns before all of its port registers.
The specification counts the SRAM clock pins in each tree's spread together with the registers, so
an SRAM may lead by at most 0.6 ns less the registers' spread.
On this layout ``clk`` spreads 0.384 ns over registers and SRAM pins together at the slow corner,
0.241 ns at the typical and 0.161 ns at the fast, in both modes (``scripts/check_clock.tcl`` on
release 1.0's final layout, rebuilt from commit 518dcc8).
The early clock gives the read data, the SRAM's binding path, that much more time to reach its
capture registers at the slow corner, and takes as much from the setup of address and data into the
SRAM, which has more to spare.
At the fast corner, where hold closes, the SRAM leads its latest capture register by at most
0.15 ns, far less than the read data's clock-to-output there (at least 1.85 ns in the SRAM's
Liberty).
Hold is closed by hold cells at both ends, and the worst hold slack of the whole sign-off (run
``release-1``) is +0.065 ns at the fast corner.

In the derivative the eight SRAMs are hung on the tree by the same rule, at the net that brings
each nearest 0.3 ns ahead of its port registers, and the two SRAMs of a lane do not always share a
net.
On the layout of release 1.2 the two SRAMs of lanes 0 and 2 share a net, and in lanes 1 and 3 the
prompt SRAM hangs lower on the tree than the early-minus-late SRAM and takes the clock about
0.17 ns later at the slow corner.
The figures are those of run ``release-1.2`` (``runs/release12-cahaba4-sram-clock.txt``), taken as
for release 1.0, and the last three columns give each SRAM's lead, in ns, on the earliest and the
latest of its launching and capturing registers:

====  ================  ==========  ============  ============  ============
Lane  SRAM              Clock pin,  Ahead, slow   Ahead, typ    Ahead, fast
                        slow
====  ================  ==========  ============  ============  ============
0     early-minus-late  1.898 ns    0.33 to 0.37  0.19 to 0.23  0.12 to 0.15
0     prompt            1.898 ns    0.33 to 0.36  0.19 to 0.23  0.12 to 0.15
1     early-minus-late  1.884 ns    0.33 to 0.39  0.20 to 0.23  0.13 to 0.15
1     prompt            2.053 ns    0.16 to 0.21  0.10 to 0.12  0.06 to 0.08
2     early-minus-late  1.933 ns    0.32 to 0.38  0.19 to 0.23  0.12 to 0.16
2     prompt            1.932 ns    0.29 to 0.42  0.17 to 0.27  0.10 to 0.19
3     early-minus-late  1.929 ns    0.33 to 0.36  0.20 to 0.23  0.12 to 0.15
3     prompt            2.094 ns    0.15 to 0.24  0.08 to 0.14  0.04 to 0.08
====  ================  ==========  ============  ============  ============

Every SRAM takes the clock 0.04 to 0.42 ns before all of its port registers.
The largest lead, 0.42 ns at the slow corner, is that of lane 2's prompt SRAM on its latest
launching register (2.349 ns).
The note's own count of the spread, on the hand-off's parasitics, gives 0.536 ns at the slow corner
(registers 0.245 ns, and the earliest SRAM pin 0.291 ns ahead of the earliest register), 0.325 ns
at the typical and 0.213 ns at the fast.
``scripts/check_clock.tcl`` on the same layout (on the open extractor's parasitics) gives 0.505,
0.325 and 0.225 ns in both modes.
The hand-off's figure is the worse one, 0.536 ns; both are within the 0.6 ns of the specification,
with less to spare than release 1.0's 0.384 ns.
Release 1.1's layout (run ``cahaba4-handoff-1``, ``runs/cahaba4-sram-clock.txt``) gave 0.538 ns in
the note and 0.510 ns in ``make check-clock``.
At the fast corner an SRAM leads its latest capture register by at most 0.19 ns, against at least
1.85 ns of clock-to-output, and the worst hold slack of the derivative's sign-off (run
``release-1.2``) is +0.081 ns at the fast corner.
