Hand-off of the four-lane derivative
====================================

Run ``cahaba4-handoff-1`` wrote the hand-off views of ``cahaba4`` from the sealed, filled layout of
run ``cahaba4-route-1`` (``build/cahaba4/flow``), with the scripts of commit 8de9960 (the changes
below), four threads at most:

1. ``make -j 3 DESIGN=cahaba4 THREADS=4`` on the views and notes, then ``make -k handoff
   DESIGN=cahaba4 THREADS=4``, which added the read-back, the bond diagram and the exception counts.
2. ``make check-views-fault``, ``make check-bond-fault`` and ``make report-exceptions-fault``, each
   with ``DESIGN=cahaba4``.
3. ``make bond`` and ``make check-bond-fault`` for ``cahaba`` on release 1.0's layout, into a folder
   of their own, to compare the three-lane output with that of the unchanged scripts.

No layout stage ran again for the derivative: the content stamps of every source of its flow
matched those of ``cahaba4-route-1``, and ``final.gds`` is that run's.

.. image:: images/cahaba4-bond.png
   :width: 480

The derivative in the assumed 80-lead flat pack, drawn by ``scripts/bond_diagram.py``. The two red
wires break the assumed angle rule.

Changes to the scripts
----------------------

The hand-off machinery had three places that held to the three-lane chip:

- The constraints were copied under their own file names, ``cahaba_func.sdc`` and so on, into the
  derivative's views as well. Each build now hands them over as ``TOP_func.sdc``,
  ``TOP_shift.sdc`` and ``TOP_model.sdc`` (``flow/flow.mk``), which leaves the three-lane names as
  they were.
- The bond diagram's title named ``cahaba`` whatever the layout. It now takes the design's name
  from the DEF.
- ``make check-bond-fault`` looked for the cavity fault by release 1.0's die height (2752 um). It
  now takes any height.

``scripts/report_sram_clock.tcl``, ``scripts/report_pads.tcl``, ``scripts/check_views.tcl`` and
``scripts/report_exceptions.tcl`` find the SRAMs, pads and ports by query and needed no change.

Since the derivative must keep release 1.0's pinout, ``make bond`` now compares the pad list and
the pad-to-lead list with release 1.0's (``scripts/bond_diagram.py --reference``).
Its fault cases are ``tests/cases/bond_pinout.txt`` (``scan_mode`` on the free lead beside its
own) and a copy of release 1.0's pad list in which the clock pad carries ``rst_n``.

Views
-----

Every view names ``cahaba4``: the GDS's top cell (read with KLayout, 2,255 by 3,013 um, with the
seal ring cell and the kit's fill cells), the netlist's module, the LEF's macro, each SPEF's
``*DESIGN``, each model's library (``cahaba4_slow`` and so on) and cell, and the file names of the
constraints.

.. code-block:: text

   spef_slow: 6323 drivers without parasitics, 6323 of them on nets without wire
   spef_typ: 6323 drivers without parasitics, 6323 of them on nets without wire
   spef_fast: 6323 drivers without parasitics, 6323 of them on nets without wire
   lef: macro cahaba4, 2255.0 x 3013.0 um
   check_views: every view read back without a warning

``make check-views-fault`` found its three faults in the derivative's views.
The netlist, LEF and models have the same ports and directions as the views of ``make handoff``
on release 1.0's layout.

SRAM clock note, slow corner (``runs/cahaba4-sram-clock.txt``, all eight SRAMs at three corners):

.. code-block:: text

   clk registers: 10145 from 2.160 to 2.429, spread 0.269
   clk sram clock pins: 8 from 1.891 to 2.102, the earliest 0.269 ahead of the earliest register
   clk spread over registers and sram clock pins: 0.538

Exception counts (``make report-exceptions``), every exception covering endpoints:

.. code-block:: text

   func   32077 timed endpoints,   2537 under path exceptions summed over the lines,   1146 distinct
   shift  32076 timed endpoints,  21005 under path exceptions summed over the lines,  10503 distinct
   both   64153 timed endpoints,  23542 under path exceptions summed over the lines,  11649 distinct

Bond diagram
------------

.. code-block:: text

   bond_diagram: 76 wires on 76 of 80 leads, free leads 24 37 38 63
   bond_diagram: longest wire 1773 um (pad 3, lead 21), limit 2500 um
   bond_diagram: smallest angle 38.1 deg (pad 27, lead 77), limit 40 deg
   bond_diagram: crossings 0
   bond_diagram: pinout against runs/release1-pads.txt and runs/release1-pad-leads.txt: 0 differences
   fault: wire of pad 27 to lead 77 leaves its pad edge at 38.1 deg, less than 40 deg
   fault: wire of pad 40 to lead 64 leaves its pad edge at 38.1 deg, less than 40 deg

The pinout is release 1.0's in every pad and lead, and the die keeps 0.39 mm to the north and south
cavity walls against the assumed 0.25 mm.
The two end pads of the north edge miss the assumed 40 degree rule by 1.9 degrees.
The die is 261 um taller than release 1.0's, so the north tips lie 699 um beyond the north bond
pads instead of 829 um, while the end pads stay 891 um short of their leads along the edge, so the
wires leave the edge at a flatter angle.
Both lean toward the corner, away from their only neighbour, so the pad clearance from which the
rule was derived is not at stake, but the rule is an assumption that only the package drawing can
replace.
No change was made: neither the rule nor the frame is relaxed, and ``make bond DESIGN=cahaba4``
and ``make handoff DESIGN=cahaba4`` end with status 1 after writing every view.
Moving the north and south tip rows of the assumed frame gives no margin (40.0 degrees at 2.15 mm,
and under 40 at 2.125 and 2.175 mm, by plans that set the rows, not committed).

=====================================  ======================  ======================
Figure                                 ``release-1``           ``cahaba4-handoff-1``
=====================================  ======================  ======================
Die                                    2,079 by 2,752 um       2,255 by 3,013 um
Die to north and south cavity walls    0.52 mm                 0.39 mm
Longest wire                           1,906 um                1,773 um
Smallest wire angle (assumed 40)       40.6 degrees            38.1 degrees
Pinout against release 1.0             (the reference)         0 differences
SRAMs in the clock note                6                       8
SRAM clock pin ahead, slow             0.31 to 0.37 ns         0.16 to 0.46 ns
Spread of ``clk`` over registers and   0.384 ns (check-clock)  0.538 ns (note),
SRAM pins, slow                                                0.510 ns (check-clock)
Timed endpoints, both modes            50,071                  64,153
Drivers without wire                   5,344 (``route-13``)    6,323
Read-back                              no warning              no warning
=====================================  ======================  ======================

The three-lane build
--------------------

For ``cahaba`` the list of views and their names are unchanged, and its constraint copies equal
those of ``build/flow/handoff``.
``make bond`` on release 1.0's layout drew a ``bond.png`` byte-equal to that of the unchanged
script and wrote a pad-to-lead list and pad list byte-equal to ``runs/release1-pad-leads.txt`` and
``runs/release1-pads.txt``, with 0 pinout differences.
``make check-bond-fault`` found every fault on both layouts.
On the derivative's layout every plan already fails on the two north wires, so there the check
tells the plans apart only by their messages.

The three-lane ``make bond`` found the placement in ``build/flow`` older than its global placement
and the synthesis stamp of ``rtl/cahaba.sv`` out of date, so it ran synthesis and the layout from
placement to the final stage again.
The netlist and the final DEF came out byte-equal to release 1.0's.

Not run
-------

- The three-lane hand-off as a whole, whose GDS is now older than its final database and would be
  merged, sealed and filled again (about 40 minutes). Its models, SPEF, SRAM notes and read-back
  use no script that this run changed, and its list of views is the same.
- A read-back of the GDS and of the constraints in ``scripts/check_views.tcl``; the GDS's top cell
  and size were read by hand, and the constraint copies are byte-equal to ``constraints/``.
- A bond diagram on a real package drawing.
- The derivative's sign-off, which ``cahaba4-route-1`` ran on the same layout.
