Cahaba-LKD package and bond diagram
===================================

Release 1.0 (``cahaba``) has a die of 2,079 by 2,752 um, and the four-lane derivative
(``cahaba4``) one of 2,255 by 3,013 um.
Both carry the same 76 pads in the same order: 26 on the west edge, 14 on the north, 24 on the east
and 12 on the south.
Both are assembled in the same 80-lead ceramic flat pack with 20 leads on each side, with the same
pinout.
No drawing of the package is at hand, so the lead frame, the cavity and the bond rules below are
assumptions, and the diagram shows how the die fits a package of that kind.
They must be checked against the package drawing and the assembly rules before the first
assembly, and the diagram drawn again with the real figures.

Die
---

The figures of the die are read from the final DEF, except the seal ring, which the PDK's
generator adds to the GDS.

===================  =====================================  =====================================
Item                 ``cahaba``                             ``cahaba4``
===================  =====================================  =====================================
Die                  2,079 um (x) by 2,752 um (y)           2,255 um (x) by 3,013 um (y)
Seal ring            25 to 36.4 um inside the die edge      the same
Bond pads            70 by 70 um, centres 105 um inside     the same
                     the die edge
Pad pitch, west      about 81 um                            about 91 um
Pad pitch, north     about 101 um                           113 um
Pad pitch, east      about 88 um                            about 99 um
Pad pitch, south     about 117 um                           about 131 um
===================  =====================================  =====================================

Lead frame (assumed)
--------------------

Positions are given from the die's centre, with x to the east and y to the north, as seen from
the lid.
A wire lands on the tip of its lead's bond finger.

==========================  ===================================================================
Item                        Assumed value
==========================  ===================================================================
Leads                       80, 20 a side, numbered counter-clockwise seen from the lid, lead 1
                            at the north end of the west side
Die placement               centred in the cavity, with the die's north edge toward leads 61
                            to 80
Cavity                      4.40 mm (x) by 3.80 mm (y)
West lead tips, 1 to 20     x = -2.40 mm, y = (10.5 - n) x 0.175 mm for lead n
South lead tips, 21 to 40   x = (n - 30.5) x 0.25 mm, y = -2.10 mm
East lead tips, 41 to 60    x = +2.40 mm, y = (n - 50.5) x 0.175 mm
North lead tips, 61 to 80   x = (70.5 - n) x 0.25 mm, y = +2.10 mm
Bond fingers                0.10 mm wide, tips 0.20 mm beyond the cavity wall
==========================  ===================================================================

The north and south rows have the wider pitch, so they run 4.75 mm and reach past the die's west
and east corners, where the extra pads of the long edges land.
The west and east rows sit just outside the ends of the north and south rows.
Release 1.0's die leaves 1.16 mm to the cavity wall on the west and east and 0.52 mm on the north
and south.
The derivative's die leaves 1.07 mm on the west and east and 0.39 mm on the north and south, both
above the assumed 0.25 mm.

Bond rules (assumed)
--------------------

=================================  ============================================================
Rule                               Limit
=================================  ============================================================
Wire                               25 um gold, ball bond on the pad, wedge bond on the finger
Longest wire                       2.5 mm in plan view, from the bond pad's centre to the tip
Smallest angle to the pad's edge   40 degrees
Crossing                           none in plan view
Two wires on one lead              only from pads of one supply
Die to cavity wall                 at least 0.25 mm
=================================  ============================================================

A wire that leaves its pad at an angle a to the pad's edge passes the centre of the next pad on
that edge at p sin(a) in plan view, for a pad pitch p.
At the west edge's 81 um pitch and 40 degrees this is 52 um, which clears the neighbour's 35 um
half-width and the wire's 12.5 um radius by 4.6 um.

Lead assignment
---------------

The assignment below holds for both builds.
Pads and leads are taken in the same order round the die, so that no two wires cross.
Each edge's own pads take the leads in the middle of the row on their side.
An edge with more pads than its 20 leads sends the extra pads round the corners, half each way,
onto the end leads of the neighbouring rows.
The west edge sends pads 1 to 3 to the south row and pads 24 to 26 to the north row.
The east edge sends pads 41 and 42 to the north row and pads 63 and 64 to the south row.

===============  =======  =========================================================
Leads            Side     Pads
===============  =======  =========================================================
1 to 20          west     23 down to 4 (west edge)
21 to 23         south    3 down to 1 (west edge, round the south-west corner)
24               south    none
25 to 36         south    76 down to 65 (south edge)
37, 38           south    none
39, 40           south    64, 63 (east edge, round the south-east corner)
41 to 60         east     62 down to 43 (east edge)
61, 62           north    42, 41 (east edge, round the north-east corner)
63               north    none
64 to 77         north    40 down to 27 (north edge)
78 to 80         north    26 down to 24 (west edge, round the north-west corner)
===============  =======  =========================================================

Leads 24, 37, 38 and 63 are not bonded (no connect), and nothing inside the package connects to
them.
Every pad already has a lead of its own, and a 70 um pad takes a single ball, so no supply pad
can take a second wire to a free lead.
The free leads fall where the north and south rows have room: lead 63 between the north pads and
the east edge's corner pads, and leads 24, 37 and 38 on either side of the south pads.

Two wires on one lead would only help where two pads of one supply sit next to each other.
The west edge has no such pair.
The only pairs are the ``IOVSS`` pads across the north-east and south-east corners (pads 40 and
41, 64 and 65).
Joining them would save a lead on the north or south row, where leads are not short, while pads
41 and 64 would still go round the corner, so every pad keeps a lead of its own.

Wires
-----

Each wire of run ``release-1``, as ``scripts/bond_diagram.py`` measured it on the run's final DEF
(``runs/release1-pad-leads.txt``; run ``route-13`` gave the same figures, since the pads did not
move):

============================  ==================  =====  ========  ==============
Pads                          Leads               Wires  Longest   Smallest angle
============================  ==================  =====  ========  ==============
West edge, own side           1 to 20             20     1,715 um  58.7 degrees
West edge, round the corners  21 to 23, 78 to 80  6      1,906 um  40.9 degrees
North edge                    64 to 77            14     1,273 um  40.6 degrees
East edge, own side           41 to 60            20     1,684 um  60.5 degrees
East edge, round the corners  39, 40, 61, 62      4      1,861 um  47.5 degrees
South edge                    25 to 36            12     1,106 um  48.5 degrees
All                           76 of 80            76     1,906 um  40.6 degrees
============================  ==================  =====  ========  ==============

No two wires cross, and no lead takes two wires.
The longest wires run from pads 3 and 24 round the west corners to leads 21 and 80.
The four wires under 41 degrees belong to the end pads of the west and north edges (pads 1, 26,
27 and 40), and each leans toward the die's corner, away from its only neighbour on the edge.
The smallest angle is the tightest figure, 0.6 degrees above its limit.
A package whose north and south tips lie closer to the die, or at a narrower pitch, can break
this rule at the corner pads.

.. figure:: ../runs/images/route13-bond.png
   :width: 640

   Bond diagram of run ``route-13``, drawn by ``scripts/bond_diagram.py`` from the run's final
   DEF in the assumed lead frame; run ``release-1`` drew the same picture, byte for byte.
   Free leads are grey.

Lead frame fit of the derivative
--------------------------------

Run ``cahaba4-handoff-1`` bonded the derivative's final layout in the same lead frame
(``runs/cahaba4-pad-leads.txt``).
Every pad keeps its lead, and ``make bond`` found each pad and each lead as in release 1.0's lists.
The larger die brings every pad nearer its row of tips, so every wire is shorter than at release
1.0:

============================  ==================  =====  ========  ==============
Pads                          Leads               Wires  Longest   Smallest angle
============================  ==================  =====  ========  ==============
West edge, own side           1 to 20             20     1,592 um  59.9 degrees
West edge, round the corners  21 to 23, 78 to 80  6      1,773 um  41.5 degrees
North edge                    64 to 77            14     1,132 um  38.1 degrees
East edge, own side           41 to 60            20     1,559 um  62.1 degrees
East edge, round the corners  39, 40, 61, 62      4      1,724 um  48.6 degrees
South edge                    25 to 36            12     959 um    46.7 degrees
All                           76 of 80            76     1,773 um  38.1 degrees
============================  ==================  =====  ========  ==============

No two wires cross, no lead takes two wires, and the die keeps 0.39 mm to the north and south
cavity walls.
Two wires break the assumed angle rule: those of pad 27 (``spi_sclk``) to lead 77 and of pad 40
(``IOVSS``) to lead 64 leave the north edge at 38.1 degrees, against 40.
The die is 261 um taller than release 1.0's, so the north row of tips lies 699 um beyond the north
bond pads instead of 829 um, while the end pads of the north edge sit 891 um short of their leads
along the edge (967 um at release 1.0).
Both wires lean toward the die's corner, away from their only neighbour on the edge, so the
clearance to the next pad from which the 40 degrees were derived is not at stake.
At the north edge's 113 um pitch a wire at 38.1 degrees would pass the next pad's centre at 70 um,
against the 47.5 um that the pad's half-width and the wire need.
The rule is an assumption all the same, and ``make bond DESIGN=cahaba4``, and with it ``make
handoff DESIGN=cahaba4``, ends with status 1 after writing the diagram and the list.
The package drawing and the assembly house's bond rules decide whether these two wires are
acceptable.

The assumed frame has little room to move.
With the north and south tip rows moved out to 2.15 mm from the die's centre, the two wires and
those of the west edge's corner pads 1 and 26 all leave at 40.0 degrees.
At 2.125 mm the north wires stay at 39.1 degrees, and at 2.175 mm the corner wires of pads 1 and
26 fall to 39.4 degrees.
These three frames were tried with ``scripts/bond_diagram.py`` and plans that set the tip rows, on
the layout of run ``cahaba4-route-1``.

.. figure:: ../runs/images/cahaba4-bond.png
   :width: 640

   Bond diagram of run ``cahaba4-handoff-1``, drawn by ``scripts/bond_diagram.py`` from the final
   DEF of ``cahaba4`` in the assumed lead frame.
   The two wires that break the angle rule are red, and free leads are grey.

Pad-to-lead list
----------------

``make bond`` writes the bond diagram (``bond.png``) and the pad-to-lead list (``pad_leads.txt``)
of the final layout into the build's hand-off folder, ``build/flow/handoff/`` for ``cahaba`` and
``build/cahaba4/flow/handoff/`` for ``cahaba4`` (``make bond DESIGN=cahaba4``).
``scripts/report_pads.tcl`` first writes the pad list from the final DEF, and
``scripts/bond_diagram.py`` then joins each pad to its lead, measures the wires and draws the
diagram.
The list has one line for each lead:

=============  ================================================================================
Column         Content
=============  ================================================================================
lead           lead number
pad            pad number in ring order, or ``-`` for a free lead
side           the die edge of the pad
x_um, y_um     centre of the bond pad, from the die's lower left corner
cell           pad cell
carries        port or supply of the pad, or ``NC``
direction      ``input`` or ``output`` as the netlist gives the port, or ``supply``
drive          drive current of an output cell, from its Liberty
wire_um        wire length in plan view
angle_deg      angle of the wire to the pad's edge
=============  ================================================================================

An excerpt from run ``release-1`` (leads 18 to 28, round the south-west corner), as
``scripts/bond_diagram.py`` wrote it::

  lead pad  side       x_um    y_um  cell                  carries          direction drive   wire_um angle_deg
  18   6    west      105.0   767.0  sg13g2_IOPadIn        adc_i[4]         input     -          1626      64.4
  19   5    west      105.0   686.0  sg13g2_IOPadIn        adc_i[3]         input     -          1668      61.4
  20   4    west      105.0   605.0  sg13g2_IOPadIn        adc_i[2]         input     -          1715      58.7
  21   3    west      105.0   524.0  sg13g2_IOPadIn        adc_i[1]         input     -          1906      49.1
  22   2    west      105.0   442.0  sg13g2_IOPadIn        adc_i[0]         input     -          1666      45.6
  23   1    west      105.0   361.0  sg13g2_IOPadIOVdd     IOVDD            supply    -          1436      40.9
  24   -    -             -       -  -                     NC               -         -             -         -
  25   76   south     397.0   105.0  sg13g2_IOPadIn        scan_mode        input     -          1106      48.5
  26   75   south     514.0   105.0  sg13g2_IOPadIn        scan_en          input     -          1023      54.1
  27   74   south     631.0   105.0  sg13g2_IOPadIn        scan_in[0]       input     -           951      60.6
  28   73   south     747.0   105.0  sg13g2_IOPadIn        clk              input     -           893      68.1

Checks
------

``scripts/bond_diagram.py`` prints every wire's length and angle, then the longest wire, the
smallest angle and the number of crossings, and a ``fault:`` line for each broken rule.
Since both builds carry release 1.0's pinout, ``make bond`` also gives it release 1.0's pad list
and pad-to-lead list (``runs/release1-pads.txt`` and ``runs/release1-pad-leads.txt``, option
``--reference``).
Every pad must then carry the same port or supply, on the same side, with the same cell, instance,
direction and drive, and every lead must take the same pad or stay free, whatever the pads'
positions and the wires' figures.
The script prints the number of differences and a ``fault:`` line for each.
It ends with status 1 on a broken rule or a difference, and with status 2 when the DEF, the pad
list, a reference list or the lead frame can't be read or is not consistent (fingers on top of each
other, tips inside the cavity).
``make check-bond-fault`` runs it on six plans in ``tests/cases/``, each of which breaks one rule
or the pinout, and once more against a copy of release 1.0's pad list in which the clock pad
(pad 73) carries ``rst_n``.
It fails if the script passes any of these or does not report the fault of each:

=========================  ====================================================================
Plan                       Fault
=========================  ====================================================================
``bond_crossing.txt``      ``adc_clk`` and ``adc_valid`` swap leads, so their wires cross
``bond_long.txt``          west and east tips 1.3 mm further out, so the west and east wires
                           exceed 2.5 mm
``bond_steep.txt``         north and south tips on the cavity wall, so the wires at the ends of
                           the north edge fall under 40 degrees
``bond_cavity.txt``        a cavity 0.6 mm shorter, which leaves release 1.0's die 0.22 mm to
                           the wall and the derivative's 0.09 mm
``bond_shared.txt``        ``adc_valid`` on the lead of ``adc_clk``
``bond_pinout.txt``        ``scan_mode`` on the free lead 24 beside its own lead 25
=========================  ====================================================================

On release 1.0's layout the pinout plan breaks no bond rule (its wire leaves at 40.2 degrees), so
the pinout comparison alone fails it.
On the derivative's layout the two north wires already break the angle rule, so every plan ends
with status 1 on that alone, and the check tells the plans apart only by the fault that each must
report.
The steep plan's fault (pad 27 under 40 degrees) is then found on the good layout as well.
Run ``cahaba4-handoff-1`` ran ``make check-bond-fault`` on both builds, and every plan's fault was
found.

The rules are checked in plan view only.
Loop height, the wires' clearance to the cavity wall and the lid, wire sag, and the package's
lead inductance and capacitance are not checked, because they need the package drawing.
