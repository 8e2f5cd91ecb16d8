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
Bond pads            70 by 70 um, centres 105 um inside     the same on the west, east and south
                     the die edge                           edges, 143 um on the north edge
Pad pitch, west      about 81 um                            about 90 um
Pad pitch, north     about 101 um                           about 118 um
Pad pitch, east      about 88 um                            about 97 um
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

The derivative's die is 261 um taller than release 1.0's, while the package and its lead frame
stay the same, so its north bond pads lie nearer the north row of tips.
With the pads placed as in release 1.0, evenly along each edge with a gap at each end, two wires
broke the angle rule in release 1.1 (runs ``cahaba4-handoff-1`` and ``release-1.1``,
``runs/cahaba4-pad-leads.txt``): pads 27 (``spi_sclk``) to lead 77 and 40 (``IOVSS``) to lead 64
left the north edge at 38.1 degrees, and ``make bond DESIGN=cahaba4`` failed.
Release 1.2 places the derivative's pads for the frame (``flow/cahaba4.tcl``); release 1.0's pads
stay as built.

Placement of the pads
~~~~~~~~~~~~~~~~~~~~~

The end pads of the north edge bind.
Pad 27 goes to lead 77, whose tip lies at x = -1,625 um, and pad 40 to lead 64 at x = +1,625 um.
A wire from an end pad of the north edge, at a distance d below the tip row (y = +2,100 um) and x
from the die's centre along the edge, leaves at atan(d / (1,625 - x)).
With the north bond pads 105 um inside the die edge, d is 2,100 - (3,013 / 2 - 105) = 698.5 um, and
40 degrees needs x >= 1,625 - 698.5 / tan 40 = 793 um.
The pad cells of the north edge stand between the corner cells, 320 um from the die's west and east
edges, so an end pad's centre lies at most 2,255 / 2 - 320 - 1 - 40 = 766.5 um from the centre, with
a 1 um filler between it and the corner.
That gives 39.1 degrees at best: spreading the north pads alone cannot meet the rule.

The north pad row therefore also sits further in from the die edge, by s, with its corners and the
core's north edge (the core gives up 11 rows, 41.6 um, and the die stays 2,255 by 3,013 um).
This raises d to 698.5 + s, and the north end pads leave at atan((698.5 + s) / 858.5).
The north-west corner moves down with the row, and with it the top of the west edge, whose last
pad, 26 (``IOVSS``), goes round that corner to lead 78 (x = -1,875 um): its wire leaves the west
edge at atan(852.5 / (2,100 - y)), for a pad centre y that now lies at most 1,186.5 - s - 41 um
above the die's centre.
The two angles move in opposite directions with s, and are about equal at s = 38 um (the table
evaluates the two expressions, with the end pads 1 um from their corners):

=========  =================================  ================================================
s (um)     Pads 27 and 40 (north ends)        Pad 26 (west edge, to lead 78)
=========  =================================  ================================================
0          39.1 degrees                       41.8 degrees
20         39.9 degrees                       41.2 degrees
38         40.6 degrees                       40.7 degrees
50         41.1 degrees                       40.3 degrees
=========  =================================  ================================================

The derivative's settings put the north row 38 um further in and the end pads of the north and west
edges 1 um from their corners, with the other pads of those edges spread evenly between.
The east and south edges keep release 1.0's even spread, and the east edge, whose top also ends at
the lower corner, only shortens; its corner wires keep more than 47 degrees.
The pads keep their order round the ring and their leads, every gap between pads and between a pad
and a corner holds a filler, and the four supply pads of the north edge stay where the edge's order
puts them.
At the north edge's new 118 um pitch a wire at 40.6 degrees passes the next pad's centre at
77 um, against the 47.5 um that the pad's half-width and the wire need.

The smallest angle is 40.6 degrees, 0.6 degrees above the assumed limit, as at release 1.0.
A frame with the north tips nearer the die, or a stricter rule, takes it under again; the north
end pads have no more room along the edge, and a row further in costs the west corner's wire as
much as it gives the north ones.

Wires
~~~~~

Each wire of run ``release-1.2``, as ``scripts/bond_diagram.py`` measured it on the run's final
DEF (``runs/release12-cahaba4-pad-leads.txt``):

============================  ==================  =====  ========  ==============
Pads                          Leads               Wires  Longest   Smallest angle
============================  ==================  =====  ========  ==============
West edge, own side           1 to 20             20     1,606 um  59.1 degrees
West edge, round the corners  21 to 23, 78 to 80  6      1,790 um  40.7 degrees
North edge                    64 to 77            14     1,131 um  40.6 degrees
East edge, own side           41 to 60            20     1,575 um  61.0 degrees
East edge, round the corners  39, 40, 61, 62      4      1,746 um  47.5 degrees
South edge                    25 to 36            12     959 um    46.7 degrees
All                           76 of 80            76     1,790 um  40.6 degrees
============================  ==================  =====  ========  ==============

No two wires cross, no lead takes two wires, the die keeps 0.39 mm to the north and south cavity
walls, and ``make bond`` found each pad and each lead as in release 1.0's lists.
The three smallest angles are those of pads 40 and 27 (40.6 degrees) and 26 (40.7 degrees), where
release 1.1 had 38.1, 38.1 and 41.5.
The longest wire is that of pad 24 round the north-west corner to lead 80, 17 um longer than
release 1.1's longest.

.. figure:: ../runs/images/release12-cahaba4-bond.png
   :width: 640

   Bond diagram of run ``release-1.2``, drawn by ``scripts/bond_diagram.py`` from the final DEF of
   ``cahaba4`` in the assumed lead frame.
   Free leads are grey.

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
On release 1.1's derivative layout the two north wires already broke the angle rule, so every plan
ended with status 1 on that alone, and the check told the plans apart only by the fault that each
must report; run ``cahaba4-handoff-1`` ran ``make check-bond-fault`` on both builds, and every
plan's fault was found.
On release 1.2's derivative layout no wire breaks a rule, and each plan fails only on what the plan
changes, as on release 1.0's (run ``release-1.2``).

The rules are checked in plan view only.
Loop height, the wires' clearance to the cavity wall and the lid, wire sag, and the package's
lead inductance and capacitance are not checked, because they need the package drawing.
