Core ring at 5 um and SRAM output buffers
=========================================

Run ``ring-space-1`` built both builds in the working checkout after release 1.5, with two layout
changes and one bench change:

- commit f5b260b: the core ring's VDD and VSS lines 5 um apart instead of 4 um (the kit's rule
  TM2.bR, beside TopMetal2 lines wider than 5 um over runs of more than 50 um);
- commit 962e704: the ECO stage buffers each SRAM data output whose net, read with the slow
  corner's 12% of extra wire capacitance, comes within 5% of the pin's 64 fF limit;
- commit 167615e: the bench run ``resets`` ends on a code of 17 chips (no RTL change).

The sign-off record was renewed on these layouts (commit 71f2686, ``--only size,slack,routing
--record``), and ``make signoff`` then ran on ``cahaba`` at commit 71f2686 (the layout to a sealed,
filled GDS, the whole sign-off and the project's own checks).
``cahaba4``'s whole sign-off on its new layout was started at the same commit and had not ended
when this record was written; its figures below come from the record run alone.
``make handoff``, ``make final-report``, ``make bond`` and ``make check-release`` were not run.

TM2.bR before and after
-----------------------

``make check-topmetal2`` (``scripts/check_topmetal2_space.py``) on the sealed GDS of each build,
the TopMetal2 shapes of which the fill does not touch:

Up to commit 7a83601 (ring lines 4 um apart)::

   cahaba   TM2.bR: space 4.00 um over 1374.24 um, centre (1039.20, 350.44)
            TM2.bR: space 4.00 um over 1374.24 um, centre (1039.20, 2401.40)
            check_topmetal2_space: fault: 2 markers of TM2.bR in cahaba
   cahaba4  TM2.bR: space 4.00 um over 1522.56 um, centre (1127.28, 2620.64)
            TM2.bR: space 4.00 um over 1522.56 um, centre (1127.28, 350.44)
            check_topmetal2_space: fault: 2 markers of TM2.bR in cahaba4

With the ring lines 5 um apart::

   check_topmetal2_space: clean: no marker of TM2.bR in cahaba
   check_topmetal2_space: clean: no marker of TM2.bR in cahaba4

The kit's deck, which the sign-off's DRC runs with its recommended rules, passed the 4 um ring: it
measures TM2.bR as a separation between TopMetal2 and its wide part, which reports nothing between
two wide lines (``tests/cases/topmetal2_space_fault.py``: two 10 um lines 4 um apart, no marker
from the deck's topmetal2 table, one from ``make check-topmetal2-fault``).

The kit's pad table run alone on the sealed GDS of both builds gives 914 Pad.fR markers in each
(Metal2 507, Metal3 to TopMetal1 76 each, TopMetal2 103), where each bond pad meets its IO cell;
the sign-off's DRC reports the same 914 as not counted, inside black boxes.
They are listed as a known issue in the README; the layout was not changed for them.

First sign-off on the moved ring
--------------------------------

The ring moved the outer line by 1 um and left the core and straps where they were, but the placement
came out otherwise.
The first whole sign-off of ``cahaba`` on that layout (commit 4d945cf's flow) failed two checks::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_core.g_lane[0].u_lane.u_sram_error.u_macro/A_DOUT[0] 68.56 fF (at most 64)
   FAIL  record       21 of 23 items passed
         fail setup_slack_ns: 0.51773, recorded as 0.72815 (within 0.146)
         fail wire_length_um: 4.4907e+06, recorded as 4.3424e+06 (within 8.68e+04)

Lane 0's ``capture_error[0]`` flop stood at (1203.8, 585.9) um, 270 um east of its SRAM's pin at
(934.6, 609.2) um; the open extractor read 61.5 fF on that net, 68.9 fF with the slow corner's 12%.
The ECO stage's repair leaves SRAM outputs as they are.
Commit 962e704 buffers such pins in the ECO stage; in ``cahaba`` it buffered two::

   eco: 2 sram data outputs over 60.8 fF at the slow corner buffered beside their pins:
     u_core.g_lane[0].u_lane.u_sram_error.u_macro/A_DOUT[0] 68.9 fF,
     u_core.g_lane[2].u_lane.u_sram_prompt.u_macro/A_DOUT[8] 60.8 fF

and none in ``cahaba4``.
``cahaba4``'s first whole sign-off on its moved ring was stopped by hand before its end (after 22
checks had passed, ``electrical`` and ``slack`` among them), when ``cahaba``'s run was stopped.

Verdicts
--------

``cahaba``, ``make signoff`` at commit 71f2686 (every check's line is in
``runs/ringspace1-signoff.txt``)::

   SIGNOFF OPEN cahaba (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0, with every own check clean: the clock trees at three corners in both
modes, hold cells, utilization, TM2.bR, reset, scan, idle power and strap current.
The mutant count is release 1.5's: 24 of 30 over all modules (survivors 0, 5, 14, 21, 25 and 27)
and 20 of 20 in control logic; every proof still ran under ``prlimit --cpu=20``.
The sign-off's bench check noted that the twelve runs took 51 s together (over its 40 s), with the
other build's GDS fill running beside it; in run ``release-1.5`` it gave no such note.

Pictures
--------

``runs/images/ringspace1-cahaba-final.png`` (and ``-final-small.png``) and
``runs/images/ringspace1-cahaba4-final.png``: the final layouts of this run, from ``make
build/flow/final.png`` and its ``cahaba4`` twin.

Figures
-------

Release 1.5's figures are those of run ``release-1.5``, but its TM2.bR markers, which ``make
check-topmetal2`` counted on the layouts of commit 7a83601, whose flow is release 1.5's.
Timing is the sign-off's, both modes at three corners; clock figures are the worst of ``make
check-clock``; ``cahaba4``'s cell area and hold cells come from ``make check-hold-area`` and its
timing from the record run.

====================================  ================  ================  ================  ================
Figure                                ``cahaba``        ``cahaba``        ``cahaba4``       ``cahaba4``
                                      release 1.5       ``ring-space-1``  release 1.5       ``ring-space-1``
====================================  ================  ================  ================  ================
Cells after synthesis                 40,382            40,382            53,153            53,153
Cell area, routed (um2)               934,454           938,200           1,230,180         1,232,340
Setup / hold (ns)                     +0.728 / +0.086   +0.518 / +0.083   +0.228 / +0.054   +0.756 / +0.026
Wire length (m)                       4.342             4.491             6.245             6.210
Power, full load, typical (mW)        70.33             71.58             91.08             not run
Static IR drop, worst rail            0.40%             0.40%             0.50%             not run
Coverage, lines / branches            99.5% / 99.6%     99.5% / 99.6%     99.5% / 99.6%     not run
DRC, LVS                              3 of 3, 23 of 23  3 of 3, 23 of 23  3 of 3, 24 of 24  not run
TM2.bR markers                        2                 0                 2                 0
Insertion, ``clk`` (ns)               2.434             2.550             2.574             not run
Insertion, ``adc_clk`` (ns)           1.755             1.770             1.526             not run
Insertion, ``spi_sclk``, func (ns)    3.167             3.176             3.113             not run
Spread, registers and SRAM pins (ns)  0.351             0.455             0.500             not run
Hold cells, share of cell area        1.61%             1.69%             1.95%             1.91%
Utilization after routing             55.5%             55.6%             59.6%             not run
Scan chains, routed                   4,099 / 4,099     4,099 / 4,099     5,247 / 5,247     not run
Control outputs after reset           none unknown      none unknown      none unknown      not run
Idle power, share of full load        10.6%             10.4%             7.9%              not run
Strap and via current, worst          35.6%             36.2%             44.2%             not run
====================================  ================  ================  ================  ================
