Release 1.2 run
===============

Run ``release-1.2`` is the release run of commit 6019ef9, which holds both builds, in a fresh clone
with ``build/`` empty, on 2026-12-22 (script steps and times in UTC):

0. ``make check-release`` and ``make check-release-fault`` for ``cahaba`` (22:40 to 22:44): exit 0 both.
1. ``make signoff DESIGN=cahaba4 THREADS=8`` (22:44 to 23:52): synthesis, the layout to a sealed, filled
   GDS, the whole sign-off with the outline goal, and the project's own checks. Exit 0.
   The final DEF's sha256 is a9c213eccfc5a512..., that of run ``north-pads-2``.
2. ``signoff run signoff/cahaba4.toml --release -j 8 --out build/signoff/cahaba4-release`` on the
   same build (to 00:21). Exit 1, on the mutant row alone.
3. ``make -k -j 3 THREADS=4 handoff DESIGN=cahaba4`` (to 00:23). Exit 0: every view
   and note was written and read back, and ``make bond`` passed.
4. ``make final-report-fault``, ``make check-views-fault`` and ``make check-bond-fault``, each with
   ``DESIGN=cahaba4`` (to 00:24): each found its fault (exit 0).

.. image:: images/release12-cahaba4-final.png
   :width: 320

The routed layout of this run, drawn by ``flow/image.tcl`` from its final DEF: the north pad row
stands further in from the die edge than the other three, and its end pads sit against the corners.

What changed since release 1.1
------------------------------

Release 1.1's derivative failed its own bond check: the wires of pads 27 and 40 left the north edge
at 38.1 degrees against the assumed 40 (``doc/package.rst``, Lead frame fit of the derivative).
The north pad cells stand between the corner cells, so no spread of them along the edge reaches
40 degrees (39.1 at best, with the end pads 1 um from the corners).
Commit 000f57b therefore gives the derivative's settings (``flow/cahaba4.tcl``) two new floorplan
items, which the three-lane chip does not set:

- ``pad_row_shift {north 38}``: the north pad row and its two corners stand 38 um further in from
  the die edge, the core's north edge comes in by 11 rows (41.6 um), and the west and east pad rows
  end 38 um lower. The die stays 2,255 by 3,013 um.
- ``pad_end_gaps {north {1 1} west {1 1}}``: the end pads of the north and west edges stand 1 um
  from their corners, with the other pads of those edges spread evenly between.

The same commit leaves ``sg13g2_buf_1`` out of the placement's repair (``place_dont_use``), for the
reason below, and commit 6b497c1 teaches the floorplan check the shifted core.
Commit 6019ef9 renews the derivative's sign-off record (``runs/signoff.csv``) from a whole
sign-off with ``--record`` on commit 000f57b's build (run ``record-1.2``), since the main figures
moved by more than the record's 2% (setup slack, wire length and the endpoints under exceptions).
A first release run on commit 000f57b had ended ``SIGNOFF FAIL`` on that record check alone and was
stopped there, and a second on commit 6b497c1 was stopped in its sign-off for the same reason; the
final DEF of both equals this run's.
The flow of all three commits is the same, and release 1.0's netlist and final DEF are unchanged
(step 0).
Its settings file, ``flow/settings.tcl``, holds at the release commit two empty entries for the new
items; a later commit, 68b79d2, moved those defaults into the floorplan script and rebuilt this
run's final DEF byte for byte (run ``settings-equal``).

Trials before the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two layouts were built with the new pad placement in build folders of their own, eight threads,
and timed with ``signoff run --only slack`` on their final DEFs: run ``north-pads-1`` with the pads
alone (and the route stage's floor set to -0.3 ns in a copy of the settings, to route it), and run
``north-pads-2`` with the flow of commit 000f57b, whose final DEF this run reproduced byte for byte:

==============================  ================================  ==================================
Figure                          ``north-pads-1``: pads only       ``north-pads-2``: pads and no
                                                                  ``sg13g2_buf_1`` at placement
==============================  ================================  ==================================
Setup at global route, as the   -0.225 ns (lane 1's port          +0.071 ns
route stage reads it back       address), under the flow's
                                -0.2 ns floor
Setup, sign-off, slow           +0.013 ns (``window_reg[2]`` to   +0.085 ns (``spi_mosi``)
                                lane 1's ``port_address``)
``spi_mosi`` setup, sign-off    +0.318 ns                         +0.085 ns
Hold, sign-off, fast            +0.069 ns                         +0.081 ns
==============================  ================================  ==================================

With the pads alone the route stage refused to route at the flow's own floor, and the worst path ran from a configuration word in the north band to
lane 1's port address, over 1.2 mm, through two ``sg13g2_buf_1`` that placement's repair had put on
the long wire (0.20 pF at a 1.23 ns slew).
Leaving that cell out of the placement's repair, as the global route's repair already does, took
that path off the sign-off's list of the worst (the worst ``clk`` path then read +0.350 ns) and the
route stage's reading to +0.071 ns.
In that layout the hold repair put four delay cells on ``spi_mosi``'s path where the other had three
and a buffer, so the port's setup fell to +0.085 ns while its hold in ``shift`` mode at the fast
corner rose to +0.126 to +0.156 ns (+0.037 to +0.044 ns in the other; both read by the layout tool
on the open extractor's parasitics of the routed layouts).
The released layout keeps the larger worst slack and needs no relaxed floor; its port margin on
``spi_mosi`` is the smaller (below, and ``doc/integration.rst``).

Whole sign-off
--------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 216 s
   PASS  routing      6 of 6 items passed, 1022 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  gatesim      24 of 24 items passed, 1631 s
   OPEN  mutants      1 of 2 items passed, 1634 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  lvs          24 of 24 items passed, 2171 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN cahaba4 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

With the release bars::

   FAIL  mutants      1 of 2 items passed, 1755 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL cahaba4 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

=======================================  =====================================================
Figure (``report.json`` of step 1)       release-1.2
=======================================  =====================================================
Cells after synthesis, registers         44,563, 10,470
Die, core                                2,255 x 3,013 um = 6,794,315 um2; 1,514.4 x 2,230.2 um
Utilisation                              57.22%
Setup / hold slack                       +0.085 ns (func, slow) / +0.081 ns (fast)
Timed endpoints, exceptions              64,153, 20
Power, full load (typical)               121.06 mW, 4.39 mW of it in the pads
IR drop                                  0.684% (8.20 mV)
Wire, router violations, DRC markers     5.40 m, 0, 0
DRC, LVS                                 3 of 3 (density included), 24 of 24
Bench, gate-level runs                   5 cycles a sample, 0 lost, false lock 15 cycles; 24 of 24
Coverage, lines / branches               99.51% / 99.63%
Mutants, all / control                   25 of 30 / 20 of 20
=======================================  =====================================================

Before and after
----------------

Release 1.1 is run ``release-1.1`` on commit ab78b98, whose final DEF this session rebuilt byte for
byte (sha256 58c82691...) to read the port figures that its record does not hold.
Port slack is in ns: at placement from ``flow/place_ports.tcl`` (``make
build/cahaba4/flow/reports/place_ports.txt DESIGN=cahaba4``, ideal clocks and the placement's wire
estimate; added after the release commit, and run on the placed databases of both layouts, release
1.1's rebuilt from ab78b98), after routing from ``make final-report`` on the hand-off's SPEF, which
agrees with the sign-off within 10 ps (run ``pad-correlation``).

=========================================  ============================  ============================
Figure                                     Release 1.1                   Release 1.2
=========================================  ============================  ============================
Smallest bond angle (assumed limit 40)     38.1 deg, pads 27 and 40      40.6 deg, pads 27 and 40
Angle of pad 26 round the north-west       41.5 deg                      40.7 deg
corner
Longest bond wire (limit 2,500 um)         1,773 um                      1,790 um
``make bond DESIGN=cahaba4``               fails                         passes
``spi_mosi`` setup, placed / routed        +0.632 / +0.321               +0.630 / +0.086
``spi_cs_n`` recovery, placed / routed     +0.077 / +1.854               +0.065 / +1.927
``spi_miso`` setup, routed                 +20.011                       +20.036
``cmd_*`` and ``stat_*`` setup, routed     +10.761 to +10.961            +10.583 to +10.881
``cmd_*`` and ``stat_*`` hold, routed      +5.870 to +5.921              +5.983 to +6.030
Worst output, setup, routed                +7.249 (``steer_data[1]``)    +8.059 (``steer_data[5]``)
Setup / hold, sign-off                     +0.321 / +0.068 ns            +0.085 / +0.081 ns
Clock spread, ``clk``, slow, note /        0.538 / 0.510 ns              0.536 / 0.505 ns
``make check-clock``
Clock skew as the sign-off reports it      0.283 ns                      0.256 ns
Static IR drop                             0.611%                        0.684%
Strap and via current, worst               42.9% (``VSS``, Metal1)       63.9% (``VDD``, Metal1)
Power, full load                           122.34 mW                     121.06 mW
Core, utilisation                          1,514.4 x 2,271.8 um,         1,514.4 x 2,230.2 um,
                                           56.3%                         57.2%
Wire length                                5.84 m                        5.40 m
Hold cells                                 1.67% of cell area            1.65%
Idle power                                 5.9%                          5.9%
=========================================  ============================  ============================

The SPI and control regions still lie under their pads: the ``spi`` region spans x = 370 to 670 um
at the top of the core, under pads 27 to 29 (centres at 361, 479 and 597 um; ``spi_sclk`` stands
9 um west of the core's edge, where it stood 23 um east of it before), and ``spi_miso`` (715 um) and
the command and status pads (833 to 1,422 um) lie over the ``control`` region (670 to 1,060 um) and
the gap's corridor east of it, as at release 1.1.
The north pads moved west by up to 32 um at the SPI end and east by up to 32 um at the supply end.
``spi_mosi``'s port path keeps its pad delay (0.803 ns) and wire; its routed margin fell by one hold
delay cell (trials above).
With the bond pad's 0.10 pF counted on the board's side it reads +0.022 ns (``doc/integration.rst``;
read in a session of the layout tool on the final database and the hand-off's SPEF, with
``set_load -pin_load 0.10`` on ``spi_mosi``, ``spi_cs_n`` and ``spi_sclk``, as in run
``pad-correlation``; no target of the project makes this figure).
The strap current rose where the west ``VDD`` pad (pad 12, now at y = 1,352 um) feeds the core ring
at a Metal1 rail's end (345.7, 1,357.0), within the limit.
The north edge keeps its four supply pads, and the IR drop stays far inside 3%.

Own checks
----------

In step 1, all clean: every clock tree within 0.505 ns of spread over its registers and SRAM clock
pins and 2.343 ns of insertion in both modes at three corners (``clk``, slow; the registers alone
0.259 ns), hold cells 1.65% of cell area (1,314), utilization 57.2%, four-state reset passed, scan
shift through two chains of 5,235 flops, idle power 5.9% of full load (6.94 of 117.56 mW, four
lanes parked), strap and via current at most 63.9% of the DC limit (``VDD``, Metal1).

Hand-off
--------

Every view names ``cahaba4`` and read back without a warning (``check_views``; 6,322 drivers
without parasitics, all on nets without wire).
The pad list, the pad-to-lead list, the SRAM clock notes at three corners and the bond diagram were
committed from this run (``runs/release12-cahaba4-pads.txt``,
``runs/release12-cahaba4-pad-leads.txt``, ``runs/release12-cahaba4-sram-clock.txt``,
``images/release12-cahaba4-bond.png``)::

   bond_diagram: 76 wires on 76 of 80 leads, free leads 24 37 38 63
   bond_diagram: longest wire 1790 um (pad 24, lead 80), limit 2500 um
   bond_diagram: smallest angle 40.6 deg (pad 27, lead 77), limit 40 deg
   bond_diagram: crossings 0
   bond_diagram: pinout against runs/release1-pads.txt and runs/release1-pad-leads.txt: 0 differences
   check_views: every view read back without a warning

.. image:: images/release12-cahaba4-bond.png
   :width: 480

The SRAM clock note at the slow corner: ``clk`` registers 2.175 to 2.420 ns, the eight SRAM clock
pins 1.884 to 2.094 ns, spread over both 0.536 ns, against 0.505 ns from ``make check-clock`` in
step 1 on the open extractor's parasitics; the hand-off's figure, the worse, is the one quoted.
The final timing report (``final.rpt``, ``reports/final_report_ports.txt``) was written on the
hand-off SPEF.
``make check-bond-fault`` found each plan's fault on this layout; no wire of the layout itself
breaks a rule, so each plan fails only on what the plan changes (``fault:`` lines read in each
plan's log).

Release 1.0 on the same commit
------------------------------

``make check-release`` rebuilt release 1.0 from commit 518dcc8 beside this commit's three-lane
chip, at eight threads::

   Verdict: EQUIVALENT (exit 0), mode strict, register by register
   ea8b1b1311360b3e...  build/release/source/build/flow/synth.v
   ea8b1b1311360b3e...  build/release/current/synth.v
   85a8cd0a89cbea78...  build/release/source/build/flow/final.def
   85a8cd0a89cbea78...  build/release/current/final.def
   check-release: the three-lane netlist is proven equal to release 518dcc8's and its final DEF matches

``make check-release-fault`` then found the changed gate (NOT-EQUIVALENT, exit 1) and the moved cell.
So run ``release-1`` stands for ``cahaba``.

Not run
-------

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The whole sign-off of ``cahaba`` on this commit, which ``make check-release`` stands in for.
- A bond diagram on a real package drawing.
