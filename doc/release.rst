Cahaba-LKD releases
===================

Release 1.5
-----------

Release 1.5 is commit e6fe7c2.
It holds both builds, ``cahaba`` and ``cahaba4``, with a repaired lock path, and replaces release
1.4 of both.
The pinout, package, die, pad ring, bond, clocks, modes and limits are those of release 1.4.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Four faults of release 1.4's lock path were seen at the ports of both builds from legal input
(``doc/design_review.rst``, rows 34 to 37).
In each the chip either let a command bit out of a dump or window that should have stopped it, or
dropped a good lock.

- RTL (commit 4d1d6d8, the last change to ``rtl/``):

  - The energy unit holds ``ENERGY_SHIFT`` from slot 0's scaling through slots 1 to 4 and the free
    cycle, and takes ``SIDEBAND_RATIO`` and ``SLIP_RATIO`` once with slot 0's power.
  - The window test takes ``LOCK_RATIO`` and ``ERROR_RATIO`` once as it begins.
  - No lock is declared from a statistics update that meets a restart, whether the restart was
    registered in the cycle before (a stream break, a loss of lock) or is taken in the same cycle
    (a write of ``WINDOW``, an unpark taking effect).
  - A lane counts as parked for the lock state machine until its unpark has taken effect.

  The false-lock path keeps 15 cycles to the pin register, and the lock decision its latency.
- Testbench (commits ab90829 and a478200): ``false_locks`` writes ``ENERGY_SHIFT`` and ``RATIOS``
  at every edge across a dump and its window test, ``window`` breaks the stream 1 to 4 edges
  before a statistics update, locked and searching, and ``park_slots`` unparks a lane from edge 11
  to past the update after a full, good window.
  Each fails on release 1.4's RTL and passes on release 1.5's, in both builds.
  The workload now streams ``adc_clk`` 150 ppm fast, as the integration notes state; the
  sign-off's power check keeps its own workload at 150 ppm slow (commit 7381d35).
- Floorplan (commits fd79e04 and fb91294): the floorplan check measures the core as built, which
  showed ``cahaba4``'s core at 1,514.4 by 2,230.2 um (1.473 to 1) since the north pad row moved in
  at release 1.2.
  The derivative's west and east core edges now move in by 13.92 um each, which gives 1,486.56 by
  2,230.2 um (3:2) inside the same die and pad ring.
- Trees (commit bd27ec5): the planned trees' clusters are balanced, and each tree ends in one
  buffer beside its driver.
  On the new netlist a third-level cluster of one buffer had stood 3.3 mm from the ``scan_en`` pad,
  whose input cell then drove the root net at 1.754 ns of slew against the limit of 1.2 ns.
- Documents (commit 600ce35): corrections and gaps in the specification, the interface manual
  (with a latency table) and the integration notes.
- Release check (commit ff69733): ``make check-release`` also rebuilds release 1.4 of both builds
  from 8353182.
- Sign-off record (commit e6fe7c2, run ``record-1.5``): renewed on the new layouts.

Sign-off
~~~~~~~~

Run ``release-1.5`` (``runs/release-1.5.rst``) built both builds from a clean checkout of e6fe7c2:
``make signoff`` and ``make handoff`` for each.
``make check-release`` rebuilt releases 1.0 to 1.4 to their recorded hashes.
The sign-off with the release bars was not run for this release.

=============  ==============================  ====================
Build          Whole sign-off                  Source
=============  ==============================  ====================
``cahaba``     ``SIGNOFF OPEN``: 29 pass,      ``release-1.5``,
               mutants caught: 24 of 30        e6fe7c2
``cahaba4``    ``SIGNOFF OPEN``: 29 pass,      ``release-1.5``,
               mutants caught: 25 of 30        e6fe7c2
=============  ==============================  ====================

Neither build is signed off: the mutant count stays open in both (``signoff/pending``), with the
survivors of release 1.4.
``cahaba4`` starts at 55.4% utilization of its 3:2 core as built, against the required 52%, a miss
that no check measures; ``cahaba`` starts at 51.9%.
CI (``.ci/run``) passed on e6fe7c2, 15 of 15 steps.

================================  ==================  ==================  ==================  ==================
Figure                            ``cahaba`` 1.4      ``cahaba`` 1.5      ``cahaba4`` 1.4     ``cahaba4`` 1.5
================================  ==================  ==================  ==================  ==================
Core aspect, height to width      1.503               1.503               1.473               1.500
Cell area, routed (um2)           924,912             934,454             1,223,562           1,230,180
Utilization after routing         55.1%               55.5%               58.3%               59.6%
Power, full load, typical         69.16 mW            70.33 mW            89.09 mW            91.08 mW
Setup / hold, both modes          +0.583 / +0.053 ns  +0.728 / +0.086 ns  +0.456 / +0.038 ns  +0.228 / +0.054 ns
Hold cells, of cell area          1.93%               1.61%               1.92%               1.95%
================================  ==================  ==================  ==================  ==================

Power is the sign-off's, from a simulation without cell delays, so glitch power is not counted.
The weaker figures are listed in ``runs/release-1.5.rst``.

Release 1.4
-----------

Release 1.4 is commit 8353182.
It holds both builds, ``cahaba`` and ``cahaba4``, from the RTL, netlists, outlines, pad rings,
pinout and package of release 1.3, and lowers their standard-cell area by building a layout with
fewer, better chosen cells.
It replaces release 1.3 of both builds, with the same function at every port, cycle for cycle, and
the same limits.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layouts held 982,322 um2 (``cahaba``) and 1,290,077 um2 (``cahaba4``) of
standard cells, of which 69,880 and 99,788 um2 were repair buffers and 8,178 and 10,474 were scan
flops with both outputs, though 5,736 and 6,634 of them never had ``Q_N`` read.
The targets of release 1.4 are at most 942,700 and 1,238,000 um2 routed (4% less), utilization at
most 60% after routing, and power within release 1.3's targets.
The RTL did not change.

- Scan (commit 88500c4): the scan swap maps each plain flop whose ``Q_N`` nothing reads to the
  Q-only ``sg13g2_sdfrbpq_1`` (63.5 um2 against 68.9 um2), 5,738 flops in ``cahaba`` and 6,635 in
  ``cahaba4``.
  Every script that finds scan flops by their cell takes the list of scan masters, and the
  floorplan check and the chain trace count every flop in the chains with no scan input undriven,
  each with a fault case that leaves one Q-only flop out.
- Planned trees (commits 256e61d and 81a28dd): the datapath reset, the core reset and ``scan_en``
  get buffer trees planned from the places of their loads, at most eight loads a buffer, sized for
  their clusters, before placement repair sees them, and kept dont_touch once it has cured them.
  Release 1.3's repair had built the resets and ``scan_en`` of ``sg13g2_buf_2`` at five or six loads
  a buffer, and the core reset's chain of 16 repair buffers set a trial's worst setup path.
- Ties (commit 256e61d): once the last repair has run, the tied pins of one macro or unit share a
  tie cell again, at most eight within 50 um, 1,237 ties down to 163 (``cahaba``) and 1,685 to 221.
- Long wires (commit 8eb8f1a): the long-wire rule is derived from the buffers' drive and the
  wire's delay at the slow corner (``doc/wire_rule.txt``) and set at 800 um, where it was 400 um at
  placement (``cahaba4``) and 500 um at global route.
- Routed-wire repair (commits 81a28dd and e2bc15f): the ECO stage repairs slew and load once more
  on the open extractor's reading of the routed DEF, since the router took one net 1.9 mm round
  the SRAM column past its driver's load limit in a trial.
- The utilization check's budget is back at 60%.
- Release check (commits e2bc15f and 0b085a6): ``make check-release`` also rebuilds release 1.3 of
  both builds from e79a16a to its recorded hashes.
- Sign-off record (commit 6c778fd, run ``record-1.4``): renewed, since area, power and slack moved
  by more than the record's 2%.
- Metal fill (commit 8353182): the first release pass on 6c778fd found ``cahaba4``'s Metal2 and its
  fill at 24.72% of one 800 um window against the kit's 25% (M2Fil.h), once the area recovery had
  taken cells and wires out; the Metal2 fill shapes now stand at the kit's least filler spacing.

Run ``area-1`` (``runs/area-1.rst``) gives the area of each measure by class.

Sign-off
~~~~~~~~

Run ``release-1.4`` (``runs/release-1.4.rst``) built both builds from a clean checkout: ``make
signoff`` for each on 6c778fd and again on the release commit 8353182, ``make handoff`` for each on
6c778fd; ``make check-release`` rebuilt releases 1.0, 1.2 and 1.3 to their recorded hashes.
The sign-off with the release bars was not run for this release.

=============  ==============================  ====================
Build          Whole sign-off                  Source
=============  ==============================  ====================
``cahaba``     ``SIGNOFF OPEN``: 29 pass,      ``release-1.4``,
               mutants caught: 24 of 30        8353182
``cahaba4``    ``SIGNOFF OPEN``: 29 pass,      ``release-1.4``,
               mutants caught: 25 of 30        8353182
=============  ==============================  ====================

Neither build is signed off: the mutant count stays open in both (``signoff/pending``).
CI (``.ci/run``) passed on 8353182 and on 6c778fd, 15 of 15 steps.

================================  ==================  ==================  ==================  ==================
Figure                            ``cahaba`` 1.3      ``cahaba`` 1.4      ``cahaba4`` 1.3     ``cahaba4`` 1.4
================================  ==================  ==================  ==================  ==================
Cell area, routed (um2)           982,322             924,912             1,290,077           1,223,562
Utilization after routing         57.3%               55.1%               60.3%               58.3%
Power, full load, typical         72.79 mW            69.16 mW            92.81 mW            89.09 mW
Setup / hold, both modes          +0.631 / +0.084 ns  +0.583 / +0.053 ns  +0.224 / +0.067 ns  +0.456 / +0.038 ns
Hold cells, of cell area          1.68%               1.93%               1.81%               1.92%
================================  ==================  ==================  ==================  ==================

Power is the sign-off's, from a simulation without cell delays, so glitch power is not counted.
The weaker figures are listed in ``runs/release-1.4.rst``.

Release 1.3
-----------

Release 1.3 is commit e79a16a.
It holds both builds of one RTL, ``cahaba`` (three lanes) and ``cahaba4`` (four lanes), whose
lanes keep each slot's accumulators and offset phase in gated banks to lower the power at full
load.
It replaces release 1.0 for ``cahaba`` and release 1.2 for ``cahaba4``, with the same function at
every port cycle for cycle, the same outlines, pad rings, pinout and package, and the same limits.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The sign-off's power report of run ``release-1.2`` put the derivative at 121.1 mW at the typical
corner under the workload, of which the lanes' accumulator rings took 39.6 mW and their offset
phase rings 8.6 mW.
Every ring flop took a clock on every cycle, although each slot's words change only once in five
cycles.
The targets of release 1.3 are 75.2 mW for ``cahaba`` (release 1.0: 94.0 mW) and 96.8 mW for
``cahaba4`` (release 1.2: 121.1 mW), with idle power at most 15% of full load.

- Lanes (commit 9f6f83c, the last change to ``rtl/``): each slot keeps its six accumulators in an
  accumulator bank and its offset phase in a phase bank, each behind its own
  ``cahaba_clock_gate`` with the test enable on ``scan_mode``, ten gates a lane.
  A one-hot pointer marks the bank at the head, and the head, tail and dump selections read the
  banks through it (``doc/specification.rst``, Lane pipeline and Clock gates).
  Run ``lane-power-1`` measured a saving of 21.6 mW (``cahaba``) and 27.6 mW (``cahaba4``) on the
  placed layouts before routing.
- Proof (commits 773f802 and c947117): ``formal/lane_equal.sby`` proves the banked lane equal to
  release 1.2's lane at every output and both SRAMs' pins, on every cycle from reset, with
  ``scan_mode`` low and the clock gates as their latch model.
  It closes by k-induction at depth 4, in 1111 s in ``make check-formal``.
  The mutant proofs on the lane take every gated flop on ``clk`` with its gate's enable.
- Floorplan (commit 57a9fc0): each build keeps its released core and die.
  The banked netlists start at 53.0% (``cahaba``) and 54.4% (``cahaba4``) utilization there,
  against the 52% that sized the outlines, and the derivative's lane bands are sized at 70% of
  their cells' area, so that capture keeps its room in the middle band.
  The utilization check's budget is re-derived as the start and the 8 points that the clock tree
  and the repairs add, 62% where it was 60%, since trial layouts of the derivative read 60.2 to
  60.4%.
- Clock tree (commit 57a9fc0): the bank gates make some branches of ``clk`` later than the rest,
  so the slowest buffer on the way to the latest register is sized up until that register lies
  within 0.08 ns of the median.
  Each SRAM clock pin is hung 0.15 ns ahead of its port registers as the placement reads it, where
  it was 0.3 ns, and gets a buffer of its own where the tree's levels leave it more than 0.1 ns
  ahead.
- ``spi_mosi`` (commit 57a9fc0): in ``shift`` the port is timed from the ideal edge of ``clk`` at
  the pin, so the hold repair put delay cells on its path, which cost about 2.7 times as much
  setup at the slow corner in ``func``.
  This set release 1.2's worst setup path (+0.085 ns).
  The functional ``spi_sclk`` now reaches the test clock mux at least 0.6 ns after the test clock,
  so the port's flops take their clock later in ``func``.
  Trial layouts identical to the release's gave about +0.70 ns (``cahaba``) and +0.78 ns
  (``cahaba4``).
- Release check (commit c9a24ee): ``make check-release`` rebuilds release 1.0 from 518dcc8 and
  release 1.2 from 6019ef9, each from its own commit, and compares each synthesized netlist and
  final DEF with the hashes in ``runs/releases.sha256``.
  Up to release 1.2 the check proved this tree's three-lane netlist equal to release 1.0's and its
  final DEF byte-equal.
  That comparison ends here, because the lane change changes the three-lane netlist, so this tree
  no longer rebuilds release 1.0's netlist.
- Sign-off record (commit e79a16a, run ``record-1.3``): renewed from ``signoff run --record`` on
  both builds, since power, cell count and slack moved by more than the record's 2%.

Sign-off
~~~~~~~~

Run ``release-1.3`` (``runs/release-1.3.rst``) built both builds from a clean checkout of the
release commit: ``make signoff`` and ``make signoff DESIGN=cahaba4`` (synthesis, the layout to a
sealed, filled GDS, the whole sign-off with the outline goal, the own checks), the sign-off with
the release bars on each build, ``make handoff`` for each, and ``make check-release``.

=============  ==============================  ==============================  ====================
Build          Whole sign-off                  With the release bars           Source
=============  ==============================  ==============================  ====================
``cahaba``     ``SIGNOFF OPEN``:               ``SIGNOFF FAIL``                ``release-1.3``,
               28 pass,                                                        e79a16a
               mutants caught:
               24 of 30
``cahaba4``    ``SIGNOFF OPEN``:               ``SIGNOFF FAIL``                ``release-1.3``,
               28 pass,                                                        e79a16a
               mutants caught:
               25 of 30
=============  ==============================  ==============================  ====================

Neither build is signed off.
With the release bars the sign-off of each build failed on the mutant check alone, with the same 28
checks passing.
``make handoff`` ended with status 0 (``cahaba``) and 0 (``cahaba4``), and ``make check-release``
with status 0.
The power figures come from a simulation without cell delays, so glitch power is not counted.

Against the releases that it replaces, on the same checks:

================================  ==================  ============================
``cahaba``                        Release 1.0         Release 1.3
================================  ==================  ============================
Power, full load, typical         94.0 mW             72.79 mW
of it in combinational cells      10.01 mW            17.27 mW
Idle power, standard cells        7.8%                10.0%
Setup / hold, both modes          +0.245 / +0.065 ns  +0.631 / +0.084 ns
``spi_mosi`` setup, ``func``      +0.245 ns           +0.697 ns
Insertion, ``clk``                2.286 ns            2.688 ns
Insertion, ``spi_sclk``, func     1.831 ns            3.130 ns
Spread over registers and SRAM    0.384 ns            0.418 ns
pins, worst
Hold cells, of cell area          1.56%               1.68%
Utilization after routing         54.8%               57.3%
Cells after synthesis             34,795              40,411
================================  ==================  ============================

================================  ==================  ============================
``cahaba4``                       Release 1.2         Release 1.3
================================  ==================  ============================
Power, full load, typical         121.1 mW            92.81 mW
of it in combinational cells      13.37 mW            22.36 mW
Idle power, standard cells        5.9%                7.7%
Setup / hold, both modes          +0.085 / +0.081 ns  +0.224 / +0.067 ns
``spi_mosi`` setup, ``func``      +0.085 ns           +0.781 ns
Insertion, ``clk``                2.343 ns            2.656 ns
Insertion, ``spi_sclk``, func     not recorded        3.067 ns
Spread over registers and SRAM    0.536 ns            0.474 ns
pins, worst
Hold cells, of cell area          1.65%               1.81%
Utilization after routing         57.2%               60.3%
Cells after synthesis             44,563              53,137
================================  ==================  ============================

The five-way selections add combinational cells (run ``lane-power-1`` read the combinational
group at 9.17 to 16.28 mW and 12.34 to 21.34 mW on the placed layouts), and glitch power, which the
simulation leaves out, falls mainly on that group.
The combinational power of releases 1.0 and 1.2 was read by the sign-off's power check alone
(``signoff run --only power``) on the rebuilds that ``make check-release`` makes of 518dcc8 and
6019ef9, whose totals (93.99 and 121.06 mW) round to those of their release runs.
The spread is the worse of the two counts, that of the SRAM clock note on the hand-off's
parasitics and that of ``make check-clock``.
In release 1.3 it is ``make check-clock``'s in both builds (``clk`` in ``shift`` at the slow
corner), where the note gives 0.334 ns (``cahaba``) and 0.455 ns (``cahaba4``).
For release 1.0 the spread is that of run ``cahaba3-equal`` on its rebuilt layout.

Open items
~~~~~~~~~~

- Mutants, both builds (``signoff/pending``): run ``mutants-4`` drew again on release 1.3's RTL and
  caught 24 of 30 in ``cahaba`` (survivors 0, 5, 14, 21, 25 and 27) and 25 of 30 in ``cahaba4``
  (survivors 4, 13, 21, 23 and 29) over all modules, 26 needed, and 20 of 20 in control logic,
  the same kinds of survivor as in releases 1.0 and 1.2.
  The sign-off's proofs of the survivors stop at a 20 s CPU limit, which the configuration's
  ``patience = 5`` does not raise: a ``tool:`` item.
  Each survivor stands on a proof of its own in ``make check-formal``, with ``scan_mode`` held
  low and the lane's gated flops taken on ``clk`` with their gates' enables.
- Figures that release 1.3 leaves weaker than releases 1.0 and 1.2, within every limit (tables
  above):

  - utilization after routing, against a budget re-derived from 60% to 62% (the header of
    ``scripts/check_utilization.tcl``), because the outlines are kept as released;
  - the insertion of ``clk``, since the bank gate lies in every banked register's clock path;
  - the insertion of ``spi_sclk`` in ``func``, from the balance cells that give ``spi_mosi`` its
    setup margin back;
  - the hold slack of ``cahaba4``;
  - the share of hold cells in cell area;
  - the idle power as a share of full load, since the idle power stays about as it was while the
    full load falls;
  - the clock spread of ``cahaba`` over registers and SRAM clock pins in ``shift``, and the clock
    skew that the sign-off reads in both builds, since the SPI domain's test clock may now come
    from higher up the tree to take hold delay off ``spi_mosi``.

Not run or not checked:

- The sign-off's lock check in run ``release-1.3``, not applicable in a clean checkout without the
  locked files beside it; in the working checkout ``signoff run --only lock`` passed on both
  configurations and ``signoff lock`` gave ``LOCK PASS``.
- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The real package drawing: lead frame and bond rules are assumed for both builds.
- Glitch power, which the sign-off's simulation without cell delays leaves out.
- The assumptions of the mutant proofs and of the lane proof (``scan_mode`` held low), which no
  bench assertion checks.
- The ``spi_mosi`` margin with the bond pad's metal counted on the board's side, which was read on
  release 1.2's layout alone (``doc/integration.rst``).
- Power at the slow and fast corners.

Release 1.2
-----------

Release 1.2 is commit 6019ef9.
It holds both builds of one RTL: ``cahaba``, release 1.0's three-lane chip, unchanged, and the
four-lane derivative ``cahaba4``, laid out again so that its bond wires meet the assumed package
rules.
It replaces release 1.1 (commit ab78b98) for the derivative.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.1's derivative failed its own bond check: the die is 261 um taller than release 1.0's
in the same package, so its north bond pads lie nearer the north row of lead tips, and the wires of
the north edge's end pads (27 and 40) left at 38.1 degrees against the assumed 40.
The pad cells of that edge stand between the corner cells, and no spread of them along the edge
reaches 40 degrees.
In release 1.2 the derivative's settings (``flow/cahaba4.tcl``) put the north pad row and its two
corners 38 um further in from the die edge, with the core's north edge, and the end pads of the
north and west edges 1 um from their corners.
Every wire now leaves its pad at 40.6 degrees or more, and ``make bond DESIGN=cahaba4`` and ``make
handoff DESIGN=cahaba4`` end with status 0.
The die, the pad order, the pad-to-lead list, the lead frame and the bond rules are unchanged
(``doc/package.rst``, Lead frame fit of the derivative).

The placement's repair of the derivative also leaves out the weakest buffer, which on the new
floorplan had put the worst setup path, a configuration word to lane 1 over 1.2 mm, at +0.013 ns in
a trial (``runs/release-1.2.rst``).
The floorplan check takes the core's aspect before the shift, and the derivative's sign-off record
was renewed on the new layout.
Release 1.0's netlist and final DEF are unchanged (``make check-release``).
At the release commit ``flow/settings.tcl`` holds two empty entries for the new floorplan items,
which the three-lane chip leaves unset; commit 68b79d2 moves those defaults into the floorplan
script, so that release 1.0's settings file is byte-equal again, and rebuilt the derivative's final
DEF unchanged (run ``settings-equal``).

Sign-off
~~~~~~~~

Run ``release-1.2`` (``runs/release-1.2.rst``) built ``cahaba4`` from a clean checkout of the
release commit: ``make signoff DESIGN=cahaba4`` (synthesis, the layout to a sealed, filled GDS, the
whole sign-off with the outline goal, the own checks), the sign-off with the release bars on the
same build, and ``make handoff DESIGN=cahaba4``, and ran ``make check-release`` for ``cahaba``.

=============  ==============================  ===========================  ===========================
Build          Whole sign-off                  With the release bars        Source
=============  ==============================  ===========================  ===========================
``cahaba4``    ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1.2``, 6019ef9
               mutants open (25 of 30)         mutants alone
``cahaba``     ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1``, 518dcc8,
               mutants open (24 of 30)         mutants alone                with ``make check-release``
                                                                            on 6019ef9
=============  ==============================  ===========================  ===========================

Neither build is signed off.
For ``cahaba4``: setup +0.085 ns and hold +0.081 ns in both modes at three corners, DRC 3 of 3 with
density, LVS 24 of 24, IR drop 0.68%, the die of 2,255 by 3,013 um (6,794,315 um2) within its goal
of 6,795,000 um2, clean own checks, and the bond diagram within the assumed rules (smallest angle
40.6 degrees).
Against release 1.1, the margin of ``spi_mosi``'s setup fell from +0.321 to +0.085 ns (one more
hold delay cell on the port's path), hold rose from +0.068 to +0.081 ns, the clock spread of
``clk`` at the slow corner is 0.536 ns on the hand-off's parasitics (0.538 before), and the IR drop
rose from 0.61% to 0.68%.
For ``cahaba``, ``make check-release`` on the release commit proved its synthesized netlist equal to
release 1.0's and byte-equal, and its final DEF byte-equal, so release 1.0's run stands.

Open items
~~~~~~~~~~

- Mutants, both builds (``signoff/pending``): 24 of 30 (``cahaba``) and 25 of 30 (``cahaba4``)
  over all modules, 26 needed; 20 of 20 in control logic. The sign-off's proofs of the survivors
  stop at a 20 s CPU limit, which the configuration's ``patience = 5`` does not raise (runs
  ``mutants-2``, ``mutants-3`` and ``release-1.2``): a ``tool:`` item. The project's proofs
  (``make check-formal``) stand in, with ``scan_mode`` held low.
- Margins that release 1.2 leaves smaller, within every limit: ``spi_mosi``'s setup (+0.085 ns,
  +0.022 ns with the bond pad's metal counted on the board's side) and the smallest bond angle,
  0.6 degrees above the assumed rule.

Not run or not checked:

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The real package drawing: lead frame and bond rules are assumed for both builds.
- The whole sign-off and ``make handoff`` of ``cahaba`` on the release commit, for which
  ``make check-release`` stands in.
- The assumptions of the mutant proofs (``scan_mode`` held low), which no bench assertion checks.

Release 1.1
-----------

Release 1.1 is commit ab78b98, replaced by release 1.2 for the derivative.
It holds both builds of one RTL: ``cahaba``, release 1.0's three-lane chip, unchanged, and the
four-lane derivative ``cahaba4`` (``make ... DESIGN=cahaba4``), with its outline among its locked
limits, its own hand-off views and bond diagram, the final timing report on the hand-off's
parasitics for both builds (``make final-report``), and the bench's twelve runs for both builds.

Contents
~~~~~~~~

=================================  =================================================================
Item                               Where
=================================  =================================================================
``cahaba4`` hand-off views         ``make handoff DESIGN=cahaba4`` into ``build/cahaba4/flow/handoff/``
                                   (``doc/handoff.rst``), every file named ``cahaba4``
``cahaba4`` bond diagram           ``make bond DESIGN=cahaba4``, on the same assumed 80-lead flat pack
                                   (``doc/package.rst``)
``cahaba`` views                   as release 1.0; ``make check-release`` shows that they rebuild
                                   unchanged
=================================  =================================================================

Sign-off
~~~~~~~~

Run ``release-1.1`` (``runs/release-1.1.rst``) built ``cahaba4`` from a clean checkout of the
release commit: ``make signoff DESIGN=cahaba4`` (synthesis, the layout to a sealed, filled GDS, the
whole sign-off with the outline goal, the own checks), the sign-off with the release bars on the
same build, and ``make handoff DESIGN=cahaba4``.

=============  ==============================  ===========================  ===========================
Build          Whole sign-off                  With the release bars        Source
=============  ==============================  ===========================  ===========================
``cahaba4``    ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1.1``, ab78b98
               mutants open (25 of 30)         mutants alone
``cahaba``     ``SIGNOFF OPEN``: 29 pass,      ``SIGNOFF FAIL`` on the      ``release-1``, 518dcc8,
               mutants open (24 of 30)         mutants alone                with ``make check-release``
                                                                            on ab78b98
=============  ==============================  ===========================  ===========================

Neither build is signed off.
For ``cahaba4``: setup +0.321 ns and hold +0.068 ns in both modes at three corners, DRC 3 of 3 with
density, LVS 24 of 24, IR drop 0.611%, the die of 2,255 by 3,013 um (6,794,315 um2) within its goal
of 6,795,000 um2, and clean own checks.
For ``cahaba``, ``make check-release`` on the release commit proved its synthesized netlist equal to
release 1.0's and byte-equal, and its final DEF byte-equal, so release 1.0's run stands.

Open items
~~~~~~~~~~

- Mutants, both builds (``signoff/pending``): 24 of 30 (``cahaba``) and 25 of 30 (``cahaba4``)
  over all modules, 26 needed; 20 of 20 in control logic. The sign-off's proofs of the survivors
  stop at a 20 s CPU limit, which the configuration's ``patience = 5`` does not raise (runs
  ``mutants-2`` and ``mutants-3``): a ``tool:`` item. The project's proofs (``make check-formal``)
  stand in, with ``scan_mode`` held low.
- The bond angle of ``cahaba4``: two north wires at 38.1 degrees against the assumed 40-degree rule,
  so ``make bond DESIGN=cahaba4`` fails (``doc/package.rst``). The rule was not relaxed.

Not run or not checked:

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts.
- The real package drawing: lead frame and bond rules are assumed for both builds.
- The whole sign-off and ``make handoff`` of ``cahaba`` on the release commit, for which
  ``make check-release`` stands in.
- The assumptions of the mutant proofs (``scan_mode`` held low), which no bench assertion checks.

Release 1.0
-----------

Release 1.0 is commit 518dcc8.
It holds the RTL at its freeze (commit 6594f4a), the testbench with twelve runs, the constraints of
both modes, the layout flow from synthesis to a sealed, filled GDS, and the hand-off views that
``make handoff`` builds from the final layout of run ``route-14``.

Contents
~~~~~~~~

=================================  =================================================================
Item                               Where
=================================  =================================================================
Specification and interface        ``doc/specification.rst``, ``doc/interface.rst``
Integration notes                  ``doc/integration.rst``
Hand-off views                     ``make handoff`` into ``build/flow/handoff/`` (``doc/handoff.rst``):
                                   GDS with seal ring and fill, LEF abstract, netlist, SPEF and a
                                   Liberty model at each corner, SDC of each mode and of the models,
                                   pad list, SRAM clock notes at three corners, exception counts
Bond diagram and pad-to-lead list  ``make bond`` (part of ``make handoff``), on an assumed 80-lead
                                   flat pack (``doc/package.rst``)
=================================  =================================================================

Sign-off
~~~~~~~~

Run ``release-1`` (``runs/release-1.rst``) built the release from a clean checkout with
``make signoff``: synthesis, the layout of run ``route-14`` to a sealed, filled GDS, the whole
sign-off and the project's own checks.
The sign-off's verdict is ``SIGNOFF OPEN``: 29 checks pass, among them timing in both modes at
three corners (setup +0.245 ns, hold +0.065 ns), DRC with density, LVS, IR drop, the gate-level
runs and the die outline, and the mutant check is open.
With the release bars (``signoff run --release``) the same open item fails, and the verdict is
``SIGNOFF FAIL``.
Release 1.0 is therefore not signed off.
The project's own checks are clean, every clock tree is within 0.31 ns of spread in both modes at
all three corners, and every hand-off view reads back without a warning.

Open items
~~~~~~~~~~

The mutant check is the one open item (``signoff/pending``): the bench catches 24 of 30 mutants over
all modules, where 26 are needed, and 20 of 20 in control logic.
Three tests written for the six survivors, and proofs of the units that hold three of them, are
recorded in ``runs/mutants-1.rst``.
For three survivors the sign-off's own proof ran out of time, and the project's proofs show that
they change no output of their unit under stated assumptions; for the other three no input at the
pins that was found shows them.

Not run or not checked:

- The kit's extra DRC rules, and DRC and LVS inside the kit's SRAM and pad layouts, which the
  sign-off takes as black boxes.
- The package: the bond diagram assumes a lead frame and bond rules, to be checked against the
  real package drawing.
- The assumptions of the mutant proofs, which no bench assertion checks.

