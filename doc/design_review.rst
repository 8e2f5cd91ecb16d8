Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and a second
set of cases was raised later from the same two documents.
The plan of the four-lane derivative ``cahaba4`` was reviewed once more, from the requirements and
the whole plan, for faults across the derivative and the released three-lane chip.
The plan of release 1.3, which changes how each lane stores its five hypotheses to lower the power
of both builds, was reviewed a third time, once, from the requirements and the whole plan, for
faults that the change brings in normal operation, at limits and mode changes, and against the
budgets.
The plan of release 1.4, which lowers the standard-cell area of both builds from the same netlists,
was reviewed a fourth time, once, from the requirements, the whole plan and the built release 1.3.
The rows of release 1.5 are faults of release 1.4's lock path, seen at the ports of both builds
from legal input.
Each row gives the failing case, its severity, the fix that the specification now carries, and
the testbench run (``+test=NAME``), check or flow run that covers it.
Runs are named as in the run table (``runs/runs.csv``).
The review eased no requirement.

First review
------------

==  ====================================  ========  ===================================  =======================
#   Failing case                          Severity  Fix                                  Test or run
==  ====================================  ========  ===================================  =======================
1   The bit of the dump that reveals a    serious   the bit synchronizer holds each bit  ``false_locks``: a false
    false lock is decided before the                until its dump's flag is known       lock on a bit-ending
    flag and leaves the chip                        clear, and a set flag suppresses it  dump, no ``cmd_valid``
                                                                                         carries its bit
2   Window sums subtract dumps that were  serious   a fill count, restarted on           ``window``: power-up,
    never added (unwritten SRAM words)              ``rst_n``, ``datapath_reset``, a     datapath reset, window
                                                    write of ``WINDOW`` and an unpark;   write, unpark
                                                    no subtraction and no lock until W
                                                    dumps are added
3   A 4-bit exponent cannot cover a       serious   the exponent means a shift of e + 3  ``scaling``: full-scale
    24-bit accumulator, so strong                   (3 to 18) and early-minus-late is    words checked against
    hypotheses alias                                halved                               the model, and a
                                                                                         sideband 8 dB below a
                                                                                         full-scale prompt
4   Raising ``spi_cs_n`` right after the  serious   ``spi_cs_n`` clears only the bit     ``resets``: a write with
    last edge cuts the frame's crossing             counter and MISO shifter; the frame  ``spi_cs_n`` raised
                                                    is held until ``rst_n``              10 ns after the last
                                                                                         edge, back-to-back
                                                                                         frames
5   An SPI write raises ``cmd_enable``    serious   ``cmd_enable`` is ``CMD_PERMIT``     ``false_locks``: a write
    again behind a false-lock drop                  AND a locked flag that only the      of ``CMD_PERMIT`` in
                                                    state machine sets                   each of the four cycles
                                                                                         after a drop
6   Parked lanes or frozen loops leave    serious   lock is left while a lane is parked  ``lanes``: park while
    ``cmd_enable`` high while the check             or the loops are frozen; parked      locked, freeze while
    is blind                                        lanes are masked; an unparked lane   locked, unpark and check
                                                    restarts its first period            the first dump
7   The energy unit and the cell total    serious   12-bit squarer operands after a      first synthesis
    are underestimated                              programmed shift; ``LANES`` set      (``synth-lanes4``,
                                                    from the first count                 ``synth-lanes3``)
8   An 80 um channel cannot route an      serious   120 um channels, shared address and  ``route-9``: global route
    SRAM pair                                       control within a pair                with no overflow, the
                                                                                         channels' congestion
                                                                                         picture; ``signoff-1``:
                                                                                         routing and DRC pass
9   Adding full-precision power and       minor     the statistics add the power         ``window``: sums return
    subtracting the decoded word leaves             decoded from the written word        exactly to zero W dumps
    errors in the sums                                                                   after the signal stops
10  Hold into the SRAM inputs at the      minor     SRAM clock pins planned early;       ``route-14``: clocks
    fast corner                                     hold cells budgeted                  0.31 to 0.37 ns early
                                                                                         (slow), hold cells
                                                                                         1.56%; ``signoff-3``:
                                                                                         hold +0.065 ns
11  A history read of a parked or reset   minor     refused at once with ``ERROR``       ``lanes`` and ``resets``
    lane is never served
12  The FIFO fills during                 minor     the read side drains; a full FIFO    ``fifo``: drain in reset
    ``datapath_reset`` or with every                drops and sets a sticky overflow     and with every lane
    lane parked                                                                          parked, overflow
13  Breaks in the sample stream do not    minor     capture reset, overflow and a        ``fifo`` and ``resets``:
    reach the lock state machine                    pointer step other than 0 or 1       capture reset and
                                                    leave lock                           overflow while locked
14  The first SPI frame after ``rst_n``   minor     the SPI logic is reset by ``rst_n``  ``resets``: a frame
    is lost to a reset synchronizer                 directly                             right after the release
15  Strobes of gated units stay high      minor     gates open and close only between    ``lanes``: a freeze right
    behind a closed gate                            dumps                                after a dump, strobe
                                                                                         count
16  Scan shift cannot reach the SPI       minor     in ``shift`` the SPI reset follows   ``make check-scan`` on
    flops while ``spi_cs_n`` holds them             ``rst_n`` only                       the routed netlist, and
                                                                                         ``resets``: ``rst_n`` in
                                                                                         shift mode
17  The output register to pin takes two  minor     the latency table counts the pin     ``false_locks``:
    cycles                                          register and the pad (under one      ``false_lock_cycles``
                                                    cycle) apart; every output uses the  at the four phases
                                                    16 mA pad
18  The clock trunk cannot pass under     minor     the clock pad sits west of the       ``route-9``: trunk from
    the south SRAM stack                            SRAM column                          the pad at x = 377 um;
                                                                                         ``signoff-3``: insertion
                                                                                         2.286 ns, spread
                                                                                         0.310 ns at most
==  ====================================  ========  ===================================  =======================

Second review
-------------

==  ====================================  ========  ===================================  =======================
#   Failing case                          Severity  Fix                                  Test or run
==  ====================================  ========  ===================================  =======================
1   Lock is declared again from           serious   every sum and the fill count         ``false_locks`` and
    statistics gathered before it was               restart on any loss of lock and on   ``fifo``: relock needs W
    lost (capture reset, overflow,                  every stream break, and the count    new dumps
    freeze, false lock)                             is held at zero while frozen
2   A code loop a chip off lowers every   serious   the tracked early and late powers    ``false_locks``: a code
    prompt power together, so the                   are compared with its prompt power   slip of one chip, drop
    sideband test cannot see it                     at every dump                        within 20 cycles
3   A pause of the ADC stream is not a    serious   more than 8 cycles without a write   ``fifo``: a missing
    stream break, so a slipped code                 pointer step is a stream break       sample and a stopped
    keeps lock                                                                           ``adc_clk``
4   Alternating command bits cancel the   serious   the statistics sum the power of the  ``bitsync``: alternating
    windowed early-minus-late sum                   tracked early-minus-late value       bits with the code a
                                                                                         chip off hold lock off
5   The on-chip carrier NCO's source is   serious   the NCO takes only ``CARRIER_FREQ``  ``workload``: the bench's
    open, so the correction may be                  and the correction goes only to the  downconverter follows
    applied twice                                   downconverter                        ``steer_data`` after a
                                                                                         delay
==  ====================================  ========  ===================================  =======================

Four-lane derivative
--------------------

Rows 19 to 23 continue the first review's numbering.

==  ====================================  ========  ===================================  =======================
#   Failing case                          Severity  Fix                                  Test or run
==  ====================================  ========  ===================================  =======================
19  A register stage made for four lanes  serious   release 1.0 stays as built. Logic    ``make check-release``
    in the common RTL would rebuild                 that only four lanes need is         rebuilds release 1.0
    release 1.0: at least 144 flops                 selected by ``LANES`` (the energy    from commit 518dcc8
    (about 7,000 um2) against 592 um2               unit's setting stage), and the       and release 1.2 from
    left under its locked outline, a new            derivative's own flow settings sit   commit 6019ef9, and
    placement and hold margin, and no               in ``flow/cahaba4.tcl``              each netlist and final
    database for a later ECO of 1.0                                                      DEF must match the
                                                                                         hashes recorded in
                                                                                         ``runs/releases.sha256``
20  The latency table summed to 13        serious   the table is traced register by      ``false_locks`` in both
    cycles against 14 measured, one                 register from both netlists: 7       builds: a false lock at
    false lock at one phase can read                stages to the lock state machine, a  each of the four phases
    three cycles short, and a stage                 launch wait of 0 to 3 and the pin    of ``fwd_clk``, the
    added at four lanes could take the              register, and a wait for slot 0 of   largest as
    worst case to 16 to 19 of 20                    up to 4, so 15 cycles to the pin     ``false_lock_cycles``,
                                                    register and 16 at the pin in both   against 20
                                                    builds. Four lanes add no stage.
                                                    The old table left out the slot
                                                    wait, took the pair maximum for a
                                                    cycle of early and late squares,
                                                    and counted the pad as a second
                                                    cycle
21  The outline estimate scaled the flow  minor     the outline is set from the          ``cahaba4-synth`` and
    netlist by the area-only ratio                  derivative's own first synthesis     ``cahaba4-place``
    (1.240, not 1.282) and took 715 um              and floorplan (44,589 cells, core
    stacks with no clearance, so the                1,514.4 by 2,271.8 um at 52.0%),
    core came out at 3.44 mm2 instead of            with 735.1 um stacks and an 801.6
    about 3.50 mm2                                  um gap
22  The northern lane and the SPI logic   minor     a band along the north edge holds    ``cahaba4-place``, with
    claim the same north-west corner: at            the SPI logic, the register file     the SPI input paths in
    four lanes the top SRAM pair and                and the lock state machine with the  its record, and
    lane 3 take the whole north side,               command and status registers, sized  ``cahaba4-route-1``
    and the SPI input is release 1.0's              from their cells. The lanes take
    worst path (+0.245 ns)                          bands sized from their cells, and
                                                    the energy unit registers its
                                                    settings locally
23  An SRAM clock pin 0.5 ns ahead of     minor     the spread is taken over each        ``make check-clock`` in
    port registers at the early end of a            tree's registers and SRAM clock      both builds, per tree,
    0.31 ns spread makes 0.81 ns of                 pins together. The SRAM lead is      mode and corner. On
    spread                                          bounded by 0.6 ns less the           release 1.0's final
                                                    registers' spread and planned at     layout: 0.384 ns
                                                    0.3 ns, and the rest of the inputs'  (``clk``, slow corner,
                                                    hold is closed with hold cells       both modes)
==  ====================================  ========  ===================================  =======================

Release 1.3
-----------

Rows 24 to 29 continue the numbering.

==  ====================================  ========  ===================================  =======================
#   Failing case                          Severity  Fix                                  Test or run
==  ====================================  ========  ===================================  =======================
24  A bank shared by a slot's phase and   serious   separate phase and accumulator       every run of the locked
    sums is written in two cycles four              banks, each with its own gate (ten   testbench in both
    apart, and waits in slot 0 vary the             a lane), enabled from its own stage  builds, the
    gap, so one gate and one read select            and read through its own             ``workload`` with its
    cannot serve both stages                        selections. The one-hot pointer      waits in slot 0, and
                                                    steps every cycle, because a wait    the lane proof in
                                                    in slot 0 lasts whole schedules of   ``make check-formal``
                                                    five cycles                          (``lane-equal-1``)
25  The idle ratio was not rechecked      serious   idle power stays as measured (7.08   ``make check-power`` in
    against the lower full load. Idle               mW in release 1.0, 6.94 mW in        both builds on the
    power does not fall with the change,            release 1.2), since the lane gate    release 1.3 layouts
    so the ratio rises as full load                 stops every bank of a parked lane,   (``release-1.3``)
    falls                                           which is about 10.5% (``cahaba``)
                                                    and 7.9% (``cahaba4``) of the
                                                    expected full load of the standard
                                                    cells, against 15%
26  The expected saving was overstated.   minor     about 30 mW expected in ``cahaba4``  ``lane-power-1``
    A gated flop still follows its D                and 23 mW in ``cahaba``, against     (``cahaba4``, typical,
    input in its master latch, every                the 24.3 and 18.8 mW that the power  placed with its clock
    accumulator bank sees the adders'               targets need, and the saving         tree and estimated
    output change on every cycle, and               measured on the rebuilt derivative   wires): chip 108.4 to
    only the gated leaves of the clock              with the workload's activity         80.5 mW. The rings'
    tree save                                                                            36.0 and 7.6 mW became
                                                                                         banks of 9.0 and 2.2 mW
                                                                                         and gates of 0.16 mW,
                                                                                         the lanes'
                                                                                         combinational cells
                                                                                         rose from 8.3 to 13.9
                                                                                         mW and the clock tree
                                                                                         fell from 19.1 to 14.3
                                                                                         mW. The first synthesis
                                                                                         was not used, because
                                                                                         its analysis spreads a
                                                                                         gated clock net's
                                                                                         toggle rate over its
                                                                                         loads (6.1e7 against
                                                                                         2.74e8 transitions/s)
27  The read selection lengthens the      minor     no unchanged adder path is claimed.  placed timing at the
    accumulate stage. The words still               The selects are one-hot registers,   slow corner in both
    pass a five-way selection before the            so only the AND-OR lies in front of  builds, with the
    24-bit adders, and the sums drive               the adders, and the stage is held    accumulate stage's
    five banks across the lane's band               to one cycle at the slow corner      worst path in the
                                                                                         record
                                                                                         (``release-1.3``)
28  Latch banks break the plan's rules.   minor     the banks are gated                  ``make check-scan``
    A latch open late in the accumulate             ``sg13g2_sdfrbp_1`` scan flops in    through both chains on
    cycle feeds its new sum back into               the chains, and no latch is used     the routed netlists of
    the adder, one open early in the                                                     both builds
    next cycle takes the next slot's                                                     (``release-1.3``)
    sum, and latches leave the scan
    chains
29  No fixed map from ring positions to   minor     the map is stated for every s.       the lane proof in
    banks closes an induction. Position             After s steps of the pointer, bank   ``make check-formal``
    p holds slot (p + s) mod 5, where s             b holds ring position (b - s) mod    (``lane-equal-1``),
    counts the slot steps, so a fixed               5, and for the phase banks           against release 1.2's
    pairing holds in one schedule state             positions 0 to 3                     lane at every output,
    of five                                                                              the SRAM pins included,
                                                                                         from reset with
                                                                                         ``scan_mode`` low. Its
                                                                                         report says whether it
                                                                                         closed by induction or
                                                                                         only to a listed depth
==  ====================================  ========  ===================================  =======================

Release 1.4
-----------

Rows 30 to 33 continue the numbering.

==  ====================================  ========  ===================================  =======================
#   Failing case                          Severity  Fix                                  Test or run
==  ====================================  ========  ===================================  =======================
30  Q-only flops would drop out of the    serious   the scan swap picks the Q-only twin  fault cases of the
    scan chains unseen. The stitch, the             from the plain flop's unread         floorplan check and of
    band sizing, the chain checks, the              ``Q_N``, so synthesis and the        the chain trace that
    shift check and the equivalence                 floorplan's inputs stay as they      leave one Q-only flop
    job's chain-end rule each found                 were. Every script takes the list    out of its chain;
    scan flops by ``sg13g2_sdfrbp_1``               of scan masters, and the floorplan   ``make check-scan`` on
    alone                                           check and the chain trace count      the routed netlists and
                                                    every flop in the chains and no      the equivalence job, in
                                                    scan input undriven                  both builds
                                                                                         (``release-1.4``)
31  The area target had no mechanism for  serious   the cut is counted by class (Q-only  trial placements with
    a quarter of the cut. Every net is              flops, shared ties, trees, long      the area by class
    held to a fanout of 8, so planned               wires) and set at 4%; the long-wire  (``area-1``)
    trees save little                               rule is derived from the slow
                                                    corner's drive and wire delay
                                                    (800 um) and read on timing
32  Tie sharing before repair would be    minor     ties are shared after the last       the tie count and the
    undone, since repair gives each                 electrical repair, at the end of     sign-off's electrical
    tied pin its own tie cell                       global routing, at most eight pins   check in both builds
                                                    of one macro or unit within 50 um    (``area-1``,
                                                                                         ``release-1.4``)
33  Recovery and removal of the reset     minor     they are timed in ``func`` from the  the sign-off's timing
    tree cannot be timed at 137 MHz in              launching register at three          in both modes and the
    shift, where the reset mux passes               corners, and the specification       reset tree's report at
    the pad under a 16 ns maximum delay             states what the shift bound covers   each corner with the
    with no hold check                              and what it does not                 hand-off
                                                                                         (``release-1.4``)
==  ====================================  ========  ===================================  =======================

Release 1.5
-----------

Rows 34 to 37 continue the numbering.
In each the chip either let a command bit out of a dump or window that should have stopped it, or
dropped a good lock.

==  ====================================  ========  ===================================  =======================
#   Failing case                          Severity  Fix                                  Test or run
==  ====================================  ========  ===================================  =======================
34  ``ENERGY_SHIFT``, ``SIDEBAND_RATIO``  serious   the energy unit holds the shift      ``false_locks``: both
    or ``SLIP_RATIO`` written while a               from slot 0's scaling through slots  registers written at
    dump is judged. Slot 0 and the                  1 to 4 and the free cycle, and       every edge across a
    early and late powers took                      takes both ratios once with slot     dump, in both builds
    different shifts, and the limits a              0's power                            (``release-1.5``)
    mix of two ratios' bits
35  ``LOCK_RATIO`` or ``ERROR_RATIO``     serious   the window test takes both ratios    ``false_locks``:
    written while a window test runs.               once as it begins                    ``RATIOS`` written at
    The test read one bit of the live                                                    every edge across the
    ratio per step, so a mix declared                                                    window test
    lock on a failing window                                                             (``release-1.5``)
36  A stream break in the cycle before    serious   no lock is declared from an update   ``window``: breaks 1 to
    ``update_done``. The update under               that meets a restart of the          4 edges before the
    way declared lock one cycle after               statistics, ordered in the cycle     update, locked and
    the break had left it, locked or                before or taken in the same cycle    searching
    searching                                                                            (``release-1.5``)
37  An unpark written after the           serious   a lane counts as parked for the      ``park_slots``: unparks
    period's 24-cycle window and before             lock state machine until its unpark  from edge 11 to past
    its statistics update. Lock was                 has taken effect                     the update after a
    declared while the lane stayed                                                       full, good window
    parked, and dropped again at its                                                     (``release-1.5``)
    restart
==  ====================================  ========  ===================================  =======================
