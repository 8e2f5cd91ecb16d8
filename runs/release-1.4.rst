Release 1.4, area recovery of both builds
=========================================

Run ``release-1.4`` built both builds from one clean checkout of commit 6c778fd and ran ``make
signoff`` and ``make signoff DESIGN=cahaba4`` side by side (synthesis, the layout to a sealed,
filled GDS, the whole sign-off, the own checks) and ``make handoff`` for each; ``make
check-release`` ran in the working checkout at the same commit.
That pass found ``cahaba4`` failing one density rule (below).
The release commit 8353182 packs the Metal2 fill closer, and the same checkout, updated to it,
ran ``make signoff`` for both builds again, from the final stage on.
The figures below are those of that second pass unless they name 6c778fd; the layouts of the two
passes differ only in their Metal2 fill, and ``cahaba``'s sign-off figures came out equal.
The sign-off with the release bars (``--release``) was not run this time.
Release 1.4 keeps release 1.3's RTL and netlists and lowers the standard-cell area of both layouts
(``doc/release.rst``; run ``area-1`` for the measures one by one).

Verdicts
--------

=============  ==============================  ================
Build          Whole sign-off, 8353182         ``make handoff``,
                                               6c778fd
=============  ==============================  ================
``cahaba``     SIGNOFF OPEN, 29 passed         status 0
``cahaba4``    SIGNOFF OPEN, 29 passed         status 0
=============  ==============================  ================

The sign-off's last lines::

   SIGNOFF OPEN cahaba (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN cahaba4 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The lock check passed, since the checkout stood beside the locked files.
On 6c778fd ``cahaba4`` failed the sign-off's DRC on one rule::

   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 2000.00) in cahaba4

Release 1.4 takes out about 66,000 um2 of cells of ``cahaba4`` and the wires between them, and in
that window, in the north of the core, the core's fill (``flow/fill.json``, shapes down to 1 um
at 0.6 um spacing) no longer brings Metal2 to 25%.
The window from (400, 1600) to (1200, 2400) um held 24.72% (1,809 um2 short).
Release 1.3's layout passed the same rule, and the trials of run ``area-1`` did not run DRC.
Commit 8353182 sets the Metal2 fill shapes 0.42 um apart (the kit's least filler spacing,
M2Fil.b) in place of 0.6 um, and on it DRC passed in both builds (3 of 3).
The only open item of both builds is the mutant count (``signoff/pending``): 24 of 30 caught, 20 of
20 in control logic, with the same survivors as run ``mutants-4`` (0, 5, 14, 21, 25 and 27), each of
which stands on an own proof in ``make check-formal``.
The sign-off's own proof of each survivor still stops at its 20 s CPU limit, which ``patience = 5``
does not raise (a ``tool:`` item).
``cahaba4`` caught 25 of 30 (survivors 4, 13, 21, 23 and 29, as in run ``mutants-4``), 20 of 20 in
control logic.
``make check-release`` exited 0::

   check-release: release 1.0 (cahaba at 518dcc8) PASS, netlist and final DEF as recorded
   check-release: release 1.2 (cahaba4 at 6019ef9) PASS, netlist and final DEF as recorded
   check-release: release 1.3 (cahaba at e79a16a) PASS, netlist and final DEF as recorded
   check-release: release 1.3-cahaba4 (cahaba4 at e79a16a) PASS, netlist and final DEF as recorded
   check-release: the changed hash, the missing entry and the moved cell were found

Area
----

Routed standard-cell area in um2 by class (``scripts/area_classes.tcl`` on each final DEF):

====================  ============  ============  ============  ============
Class                 ``cahaba``    ``cahaba``    ``cahaba4``   ``cahaba4``
                      release 1.3   release 1.4   release 1.3   release 1.4
====================  ============  ============  ============  ============
Scan flops            563,850       532,617       722,153       686,037
Tie cells             8,985         1,183         12,229        1,604
Planned trees         0             16,814        0             20,809
Repair buffers        79,586        38,153        124,865       84,627
of which long-wire    18,149        5,719         25,289        7,827
Hold cells            16,506        17,808        23,310        23,486
Clock tree            26,802        22,538        33,407        29,273
Design logic          286,592       295,798       374,113       377,725
Total                 982,322       924,912       1,290,077     1,223,562
Target                              942,700                     1,238,000
====================  ============  ============  ============  ============

``cahaba`` is 5.8% and ``cahaba4`` 5.2% under release 1.3.
The Q-only scan flops give 31,233 and 36,116 um2, the shared ties 7,802 and 10,625 um2, and the
long-wire rule and the planned trees the rest, less what the trees cost in buffers.
Utilization after routing is 55.1% and 58.3% (``make check-utilization``, budget 60%).

Before and after
----------------

Release 1.3's figures are those of run ``release-1.3``.
Timing is the sign-off's, in both modes at three corners; insertion and spread are from ``make
check-clock`` (the worst of both modes and three corners, registers and SRAM clock pins together),
the SRAM clock note's spread from the hand-off at the slow corner.

====================================  ================  ================  ================  ================
Figure                                ``cahaba``        ``cahaba``        ``cahaba4``       ``cahaba4``
                                      release 1.3       release 1.4       release 1.3       release 1.4
====================================  ================  ================  ================  ================
Cell area, routed (um2)               982,322           924,912           1,290,077         1,223,562
Utilization, floorplan / routed       53.0 / 57.3%      51.9 / 55.1%      54.4 / 60.3%      53.3 / 58.3%
Power, full load, typical (mW)        72.79             69.16             92.81             89.09
Setup / hold (ns)                     +0.631 / +0.084   +0.583 / +0.053   +0.224 / +0.067   +0.456 / +0.038
``spi_mosi`` setup, func, slow (ns)   +0.697            +0.663            +0.781            +0.598
Insertion, ``clk`` (ns)               2.688             2.619             2.656             2.547
Insertion, ``adc_clk`` (ns)           1.707             1.794             1.528             1.813
Insertion, ``spi_sclk``, func (ns)    3.130             2.611             3.067             3.077
Spread, registers and SRAM pins (ns)  0.418             0.485             0.474             0.468
Spread, SRAM clock note (ns)          0.334             0.422             0.455             0.505
Clock skew, as the sign-off reads it  0.418             0.484             0.477             0.305
Hold cells, share of cell area        1.68%             1.93%             1.81%             1.92%
Static IR drop, worst rail            0.42%             0.41%             0.50%             0.47%
Strap and via current, worst          34.7%             35.1%             41.3%             43.2%
Idle power, share of full load        10.0%             10.4%             7.7%              8.0%
Scan chains, routed                   4,089 / 4,089     4,089 / 4,089     5,237 / 5,237     5,237 / 5,237
Mutants, all / control                24 / 20           24 / 20           25 / 20           25 / 20
Smallest bond angle                   40.6 deg          40.6 deg          40.6 deg          40.6 deg
====================================  ================  ================  ================  ================

The dies, pad rings, pinouts and bond diagrams are those of release 1.3: ``make bond`` found the
pinout of both builds equal to release 1.0's lists, no crossing and a smallest angle of 40.6
degrees.

Weaker than release 1.3, each within its limit: the hold slack of both builds and the setup slack
of ``cahaba``, the hold cells' share, the spread of ``cahaba`` (``clk`` in shift at the slow
corner) and of ``cahaba4``'s SRAM clock note, ``cahaba``'s clock skew, the insertion of
``adc_clk`` in both and of ``spi_sclk`` in ``cahaba4`` (by 0.01 ns), ``spi_mosi`` setup, the idle
share of full load and the strap current of both builds.
The trees, ties and long wires change the placement around every flop, and the trial layouts of
run ``area-1`` showed hold slack between +0.038 and +0.079 ns from one flow change to the next, so
these figures were not traced to one measure each.

Reset tree
----------

The datapath reset's recovery and removal in ``func``, from ``u_core.u_clocking.datapath_run``
through its mux and tree, on the hand-off's parasitics (``reset_tree_<corner>.txt``):

==========  ==============================  ==============================
Corner      ``cahaba``, worst / median      ``cahaba4``, worst / median
            slack, recovery; removal (ns)   slack, recovery; removal (ns)
==========  ==============================  ==============================
slow        +1.472 / +3.879; +2.101 /       +2.259 / +3.848; +2.062 /
            +2.610                          +2.638
typ         +3.641 / +5.093; +1.306 /       +3.981 / +5.065; +1.271 /
            +1.594                          +1.629
fast        +4.869 / +5.786; +0.846 /       +4.972 / +5.747; +0.826 /
            +1.021                          +1.063
==========  ==============================  ==============================

The tree reaches 6,971 flops in ``cahaba`` and 9,105 in ``cahaba4``
(``runs/release14-cahaba-reset-tree.txt``, ``runs/release14-cahaba4-reset-tree.txt``).

In ``shift`` the reset mux passes the ``rst_n`` pad, which the shift constraints bound by a
maximum delay of 16 ns alone, with no recovery, removal or hold check against ``clk``
(``doc/specification.rst``, Modes).

Not run or not checked
----------------------

- The sign-off with the release bars (``--release``) on either build, for time; the mutant row is
  open in both, and the release bars allow no open item.
- The kit's extra DRC rules, DRC and LVS inside the SRAM and pad layouts, a real package drawing,
  glitch power, power at the slow and fast corners, and ``spi_mosi`` with the bond pad's load.
- ``make check-release`` ran in the working checkout at 6c778fd, not in the clean one.
- One layout of each build; the spread between runs of the flow was not measured.
