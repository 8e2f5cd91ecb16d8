Power of the banked lanes before routing
========================================

Run ``lane-power-1`` measured the power of release 1.3's lanes, with their slots held in gated
banks, against the rotating rings of releases 1.0 and 1.2, before the layouts were routed.
The architecture expects a saving of about 30 mW in ``cahaba4`` and 23 mW in ``cahaba``, against
the 24.3 mW and 18.8 mW that the targets of 96.8 mW and 75.2 mW need.

First synthesis
---------------

The synthesized netlists of commit 9f6f83c (``make synth``) and of release 1.2 were simulated on
the workload (``+test=workload``) and timed at the typical corner with ideal clocks.
That analysis could not be used.
It spreads the toggle rate of a gated clock net over the net's loads, so the 1,690 clock pins
behind a lane gate of release 1.2 read 6.1e7 transitions/s and the 821 of release 1.3 read
1.2e8, where the simulation gives 2.74e8 on every one of them.
The same flops therefore read twice the power in the new netlist, and the whole chip came out at
57.6 mW (release 1.2) against 56.7 mW.

Placed, with the clock tree
---------------------------

The measurement was therefore taken on the placed netlist with its clock tree, whose leaf nets
drive eight pins at most, before global routing (``make group-power``, which simulates the
workload on ``cts.v``, times ``cts.def`` at the typical corner with wires estimated from the
placement, and sums report_power by instance name).
Release 1.0 and 1.2 were taken from the rebuilds of ``make check-release``, with their own RTL for
the workload's windows; release 1.3 from the trial layouts of the flow of commit 57a9fc0.
The simulation has no cell delays, so glitch power is not counted.

=============================  ============  ============  ============  ============
Group (mW)                     ``cahaba``    ``cahaba``    ``cahaba4``   ``cahaba4``
                               release 1.0   release 1.3   release 1.2   release 1.3
=============================  ============  ============  ============  ============
Accumulator rings or banks     30.88         9.84          40.18         13.14
Offset phase rings or banks    6.54          2.46          8.65          3.26
Bank gates                     0             0.13          0             0.18
Other flops of the lanes       18.98         18.47         25.38         25.33
Lanes' combinational cells     6.35          10.74         8.38          14.35
Clock tree buffers             15.27         12.03         19.35         15.05
Other flops                    9.64          9.69          10.70         10.66
Other combinational cells      2.91          5.63          4.07          7.09
Pads                           4.40          4.40          4.39          4.39
SRAMs                          0.41          0.41          0.54          0.54
Total                          95.38         73.81         121.65        94.01
=============================  ============  ============  ============  ============

By report_power's own groups the combinational cells went from 9.17 to 16.28 mW (``cahaba``) and
from 12.34 to 21.34 mW (``cahaba4``), and the sequential cells from 66.05 to 40.46 mW and from
84.91 to 52.40 mW.

The banks keep 33% of the accumulator rings' power and 38% of the phase rings', close to the
plan's 37%: a bank's flops take a clock one cycle in five, but their D pins follow the adders'
outputs, which carry another slot's sum on every cycle.
The selections add about 4 mW (``cahaba``) and 6 mW (``cahaba4``) in the lanes, and the clock tree
loses about 20%, since the banks' leaves toggle only when their gates open.
The saving is 21.6 mW in ``cahaba`` and 27.6 mW in ``cahaba4``, against the plan's 23 and 30 mW.

The same method read release 1.0 and 1.2 at 95.38 and 121.65 mW, where the sign-off's power check
gave 94.0 and 121.1 mW on their routed layouts, so it reads 1.5% and 0.5% high.
Scaled by those ratios, release 1.3 comes to about 72.7 mW and 93.6 mW, under the targets of
75.2 and 96.8 mW by about 2.5 and 3.2 mW, so the structure stayed as built and the layout went
ahead.
The sign-off's own figure on the release layouts is in run ``release-1.3``.

Area
----

Each lane's selections, enables and gates add about 20,500 um2 of cells at the first synthesis
(53,163 cells against 44,589 at four lanes, 40,435 against 34,819 at three).
In the released outlines the new netlists start at 53.0% (``cahaba``) and 54.4% (``cahaba4``)
utilization, against the 52% that sized the outlines, and the plan's estimate of about 53%, which
counted the head selection alone (176 bits a lane).
The tail and dump selections, which the block scalers and the dump outputs read, add about
176 bits a lane more (272 in lane 0, whose early and late sums go to the energy unit).

Not run
-------

The three-lane and four-lane figures come from one layout each; the spread between runs of the
flow was not measured.
No power was measured at the fast or slow corner.
