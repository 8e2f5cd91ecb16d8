Pad nets in the final timing report
===================================

Run ``pad-correlation`` compared the final stage's own timing report with the sign-off's on the
final layouts of both builds: release 1.0's (run ``route-14``, final DEF sha256 85a8cd0a...) and the
derivative's (run ``cahaba4-route-1``, final DEF sha256 58c82691...).
The final stage (``flow/final.tcl``) extracts the routed database with the layout tool's own
extractor and reads setup at -1.061 ns in ``func`` at the slow corner on ``cahaba4`` and -1.125 ns on
``cahaba``, both on ``spi_mosi`` (into ``u_core.u_spi.shift[0]`` and ``u_core.u_spi.command[0]``).
The sign-off reads +0.321 ns and +0.245 ns on the same paths.
The failing path of the final stage's report starts at ``spi_mosi``, not at ``spi_cs_n`` as the
record of ``cahaba4-route-1`` has it.
``spi_cs_n`` read +0.470 ns there, on a recovery path.

Cause
-----

The difference lies on the 58 port nets, each of which joins a bond pad's ``pad`` pin to the pad
cell's ``pad`` pin and has no routed wire, since the two pins abut.
In the final stage's SPEF each of them carries 1.620 pF, and the timer adds the pad cell's own pin
load from Liberty (0.233 pF), which gives the 1.853 pF of every port in ``reports/final_paths.txt``.
The net from the pad cell's ``p2c`` pin into the core carries the same few femtofarads in both
extractions (4.58 fF and 4.87 fF for ``spi_cs_n``).

.. code-block:: text

   final.spef of the final stage (cahaba4)
   *D_NET *3103 1.61992
   *P spi_cs_n I
   *I *97074:pad B *D sg13g2_IOPadIn
   *I *97382:pad I *D bondpad_70x70
   1 spi_cs_n 0.378863
   2 *97074:pad 0.93336
   3 *97382:pad 0.307702

   sign-off, parasitics/slow_1p08V_125C.spef (cahaba4): spi_cs_n only in the name map and the ports
   *39 spi_cs_n
   *D_NET *2997 0.00434524            (the net from p2c into the core, at *C_UNIT 1.12 PF)

The capacitance was traced on copies of the derivative's final database by taking parts off the
port nets, and on a lone bond pad with one layer of its pin at a time, all with Liberty read as in
the flow's stages:

====================================================  ==================
Port net of ``spi_cs_n``, layout tool's extraction     Capacitance (pF)
====================================================  ==================
As built                                              1.620
Port shape shrunk to 0.5 um, or drawn on TopMetal2    1.620
Bond pad taken off the net                            0.389
Bond pad taken off, port shape shrunk                 0.00008
Pad cell taken off the net                            1.634
Lone bond pad, Metal2 / Metal3 / Metal4 / Metal5      0.397 / 0.375 / 0.403 / 0.391
Lone bond pad, TopMetal1 / TopMetal2                  0.041 / 0.025
Lone bond pad, all six layers                         1.633
====================================================  ==================

So the 1.62 pF is the bond pad's pin.
The layout tool's extractor takes the pin shapes of instances as metal once a Liberty library is
read, and it counts each of the six layers of the 70 by 70 um pin as a plate to the substrate of
its own, although the plates below, on the same net, shield it.
Without Liberty the same database extracts to 0.389 pF, which is the port's own 70 um shape on
Metal5.
The port shape that the final stage redraws on Metal5 adds nothing where the bond pad is on the
net, because it coincides with the bond pad's Metal5.
The open extractor of the sign-off and of the hand-off SPEF extracts routed wires alone, so it
writes no entry for the port nets, and the timer loads each port with the pad cell's pin alone.
The sign-off also takes capacitance 12% up at the slow corner and 12% down at the fast corner,
where the final stage's report takes it as extracted at both.
The clock pads' port nets carry the same 1.62 pF, so the final stage's ``reports/final_clock.txt``
reads the insertion delay of ``clk`` up to 4.16 ns on ``cahaba4`` and 4.14 ns on ``cahaba``, over
the specification's 3.5 ns, where the report below reads 2.43 ns and 2.35 ns.

Neither reading is the metal as built.
The bond pad's lowest plate, on Metal2, comes to about 0.10 pF by the kit's own area and fringe
values (18.2 aF/um2 and 34.8 aF/um), and the plates above it face its own metal.
Neither the sign-off nor the report below counts it, so it falls to the board's side of the port
budgets.
With 0.10 pF added on ``spi_mosi``, ``spi_cs_n`` and ``spi_sclk``, ``spi_mosi`` reads +0.257 ns
instead of +0.321 ns on ``cahaba4`` and +0.181 ns instead of +0.245 ns on ``cahaba``.

Fix
---

``make final-report`` (``flow/final_report.tcl``) times the final database in the layout tool on
the hand-off's slow and fast SPEF, which the open extractor writes from the final DEF with the
sign-off's capacitance scaling.
It first checks that each SPEF holds every routed net and that only port nets have no wires, and
then writes ``final.rpt`` and ``reports/final_report_timing.txt``, ``_paths.txt``, ``_clock.txt`` and
``_ports.txt``, the last with the worst setup path at the slow corner and the worst hold path at
the fast corner from or to each port.
It reads the database and changes nothing, so the final stage and the GDS are not run again, and
both final DEFs kept their sha256.
The report took 9 s on ``cahaba4`` and 6 s on ``cahaba``, after 35 to 51 s for each corner's SPEF.

``make final-report-fault`` gave the report a slow SPEF without its first net.
The report stopped with exit status 1 and wrote no summary::

   fault: build/padcorr/cahaba4/faults/final_report_slow.spef holds 64985 nets and the layout has 64986 routed nets

Results
-------

Slack in ns, ``func`` mode, setup at the slow corner and hold at the fast one.
"Before" is the final stage's report, "after" is ``make final-report``, and the sign-off figures
are from ``timing/func/*/sta.tsv``.

========  ========================  ======  ========  =======  ========  =================
Build     Port path                 Check   Before    After    Sign-off  After - sign-off
========  ========================  ======  ========  =======  ========  =================
cahaba4   ``spi_mosi``              setup   -1.061    0.321    0.321     +0.4 ps
cahaba4   ``spi_cs_n`` (recovery)   setup   0.470     1.854    1.847     +7.3 ps
cahaba4   ``steer_data[1]``         setup   7.531     7.249    7.247     +2.0 ps
cahaba4   ``cmd_enable``            hold    5.800     5.870    5.870     +0.3 ps
cahaba    ``spi_mosi``              setup   -1.125    0.245    0.245     +0.3 ps
cahaba    ``spi_cs_n`` (recovery)   setup   0.658     2.015    2.015     +0.4 ps
cahaba    ``steer_data[2]``         setup   7.763     7.693    7.692     +0.6 ps
cahaba    ``cmd_data``              hold    6.379     6.442    6.442     +0.3 ps
========  ========================  ======  ========  =======  ========  =================

Over all 50 ports that the sign-off lists, the report's worst slack differs from the sign-off's by
9.1 ps at most on both builds.
The largest differences are on the hold of ``spi_mosi``, where the report's worst path and the one
that the sign-off lists end at different registers.
The worst slack of each scene agrees to the last digit printed: +0.321, +0.308, +1.482 and +0.068 ns
on ``cahaba4`` (setup and hold at the slow corner, setup and hold at the fast corner, ``func``),
and +0.245, +0.299, +1.461 and +0.065 ns on ``cahaba``.
In ``shift`` both read +7.611 ns and +8.144 ns of setup.

What was not run
----------------

The sign-off's slack check was run again on the three-lane chip alone (``signoff run
signoff/cahaba.toml --only slack -j 4``), because its last run predates the current final DEF.
The derivative's figures are those of its whole sign-off in ``cahaba4-route-1``, on a byte-equal DEF.
The sign-off lists one path for each endpoint, so ports whose worst path ends where another start
is worse (``spi_mosi`` hold, for one) were compared on that listed path only.
The typical corner and the ``shift`` mode were compared on their worst slack alone.
The final stage's own report lines, and the SPEF that ``make check-power`` reads from it, were
left as they are, and that check was not run again.
``make final-report`` ran on copies of the final databases, not in the builds' own folders.
