Release 1.5, lock-path repair of both builds
============================================

Run ``release-1.5`` built both builds from one clean checkout of commit e6fe7c2 and ran ``make
signoff`` and ``make signoff DESIGN=cahaba4`` side by side (synthesis, the layout to a sealed,
filled GDS, the whole sign-off, the own checks), then ``make handoff`` for each.
``make check-release`` ran in the working checkout at commit ff69733, which added release 1.4 to it.
The sign-off with the release bars (``--release``) was not run.
Release 1.5 repairs four lock-path faults of release 1.4 in the RTL, restores ``cahaba4``'s 3:2
core and balances the planned trees (``doc/release.rst``).

Verdicts
--------

=============  ==============================  ================
Build          Whole sign-off, e6fe7c2         ``make handoff``
=============  ==============================  ================
``cahaba``     SIGNOFF OPEN, 29 passed         status 0
``cahaba4``    SIGNOFF OPEN, 29 passed         status 0
=============  ==============================  ================

The sign-off's last lines (every check's line is in ``runs/release15-signoff.txt``)::

   SIGNOFF OPEN cahaba (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN cahaba4 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Both ``make signoff`` calls exited 0 with every own check clean.
The only open item is the mutant count (``signoff/pending``): ``cahaba`` caught 24 of 30 (survivors
0, 5, 14, 21, 25 and 27) and ``cahaba4`` 25 of 30 (4, 13, 21, 23 and 29), 20 of 20 in control logic
in both, the survivors of release 1.4, each of which stands on an own proof in ``make
check-formal``.
Every survivor's proof in the sign-off still ran under ``prlimit --cpu=20``.

Trial and fixes on the way
--------------------------

The first sign-off record on the repaired RTL (layouts of commit fb91294) stopped at two points:

- ``power`` ended in an error, since its workload ``test=workload,adc_ppm=150`` no longer named a
  bench run once the workload ran ``adc_ppm=-150``.
  Commit 7381d35 gives the power check its plusargs in full, at 150 ppm slow as before.
- ``electrical`` failed ``cahaba`` on one pin::

     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en.u_cell/p2c 1.754 ns (at most 1.2)

  The ``scan_en`` tree's third level of 17 buffers had been split 8, 8 and 1, and the lone
  cluster's buffer stood at (1684, 2245) um, 3.3 mm from the pad at (474, 140) um, on the root net.
  Commit bd27ec5 splits loads in balanced shares (6, 6 and 5) and ends each tree in one buffer beside
  its driver; ``electrical`` then passed 19 of 19 in both builds.

``cahaba4``'s core at 3:2 (commit fb91294) was judged on a layout to the final stage first: the
floorplan check clean, utilization 58.1% at placement and 59.4% after routing, setup +0.413 ns.

Before and after
----------------

Release 1.4's figures are those of run ``release-1.4``.
Timing is the sign-off's, in both modes at three corners; insertion and spread are from ``make
check-clock`` (the worst of both modes and three corners, registers and SRAM clock pins together),
the SRAM clock note's spread from the hand-off at the slow corner; ``spi_mosi`` from ``make
final-report`` on the same layouts in the working checkout.

====================================  ================  ================  ================  ================
Figure                                ``cahaba``        ``cahaba``        ``cahaba4``       ``cahaba4``
                                      release 1.4       release 1.5       release 1.4       release 1.5
====================================  ================  ================  ================  ================
Cells after synthesis                 40,411            40,382            53,137            53,153
Core (um)                             1,338 x 2,011     1,338 x 2,011     1,514 x 2,230     1,487 x 2,230
Core aspect, height to width          1.503             1.503             1.473             1.500
Cell area, routed (um2)               924,912           934,454           1,223,562         1,230,180
Utilization after routing             55.1%             55.5%             58.3%             59.6%
Power, full load, typical (mW)        69.16             70.33             89.09             91.08
Setup / hold (ns)                     +0.583 / +0.053   +0.728 / +0.086   +0.456 / +0.038   +0.228 / +0.054
``spi_mosi`` setup, func, slow (ns)   +0.663            +0.749            +0.598            +0.699
Insertion, ``clk`` (ns)               2.619             2.434             2.547             2.574
Insertion, ``adc_clk`` (ns)           1.794             1.755             1.813             1.526
Insertion, ``spi_sclk``, func (ns)    2.611             3.167             3.077             3.113
Spread, registers and SRAM pins (ns)  0.485             0.351             0.468             0.500
Spread, SRAM clock note (ns)          0.422             0.358             0.505             0.536
Clock skew, as the sign-off reads it  0.484             0.349             0.305             0.486
Hold cells, share of cell area        1.93%             1.61%             1.92%             1.95%
Static IR drop, worst rail            0.41%             0.40%             0.47%             0.50%
Strap and via current, worst          35.1%             35.6%             43.2%             44.2%
Idle power, share of full load        10.4%             10.6%             8.0%              7.9%
Scan chains, routed                   4,089 / 4,089     4,099 / 4,099     5,237 / 5,237     5,247 / 5,247
Mutants, all / control                24 / 20           24 / 20           25 / 20           25 / 20
Smallest bond angle                   40.6 deg          40.6 deg          40.6 deg          40.6 deg
====================================  ================  ================  ================  ================

The RTL adds 20 registers to each build (the held shift and ratios), so each chain holds ten more
flops.
The dies, pad rings, pinouts and bond diagrams are those of release 1.4.

Weaker than release 1.4, each within its limit:

- ``cahaba4``'s setup slack, +0.228 ns on the energy unit's squarer (``scaled_q[2]`` to
  ``power[23]``), and its utilization, 59.6% of the 60% budget, from the narrower core.
- ``cahaba4``'s clock spread, SRAM clock note, skew, ``clk`` insertion and hold-cell share.
- ``spi_sclk`` insertion in both builds (3.167 and 3.113 ns against the limit of 3.5 ns).
- Cell area and power of both builds, within their targets of 942,700 and 1,238,000 um2 and 75.2 and
  96.8 mW.
- Strap current of both builds, and ``cahaba``'s idle share.

These were not traced to one change each: the RTL, the derivative's core and the trees all moved
the placement.

Reset tree
----------

The datapath reset's recovery and removal in ``func``, from ``u_core.u_clocking.datapath_run``
through its mux and tree, on the hand-off's parasitics (``runs/release15-*-reset-tree.txt``):
the worst slow-corner recovery slack is +2.206 ns (``cahaba``) and +1.713 ns (``cahaba4``).

Release check
-------------

``make check-release`` rebuilt releases 1.0, 1.2 and 1.3 to their recorded hashes, and release 1.4 of
both builds from 8353182, whose hashes ``make release-hashes`` then recorded; the rebuilt 1.4 layouts
hold 924,912 and 1,223,562 um2 of cells by ``scripts/area_classes.tcl``, as in run ``release-1.4``.
The fault case of the release check was not run again.

Not run
-------

- The sign-off with the release bars.
- The kit's extra DRC rules, and DRC and LVS inside the SRAM and pad cells.
- The four-state testbench runs ran in the working checkout on the repaired RTL (12 of 12 in both
  builds), not in the clean checkout.
