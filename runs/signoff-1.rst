First whole sign-off
====================

Run ``signoff-1``: ``signoff run signoff/cahaba.toml -j 8 --record`` on commit 098f194, over the
layout of run ``route-13`` (the routed database of ``route-12`` after the ECO stage, filled and
sealed).
The verdict is ``SIGNOFF OPEN``: 28 checks pass, the mutant check is the one open item, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` have nothing to judge.
The run took 48 minutes, most of it in DRC (the front-end, back-end and density rules in 11, 15 and 24 minutes, side by side)
and LVS.

.. image:: images/route13-final.png
   :width: 320

The layout of ``route-13`` with the supply mesh left out, drawn by ``flow/image.tcl``.

The ECO stage (route-13)
------------------------

A first pass of the layout checks on ``route-12``'s final DEF failed ``parasitics`` on one net:

::

   FAIL  parasitics   0 of 3 items passed, 211 s
           fail slow_1p08V_125C: 1 of 48342 loaded nets have no or partial parasitics (unrouted or open?): net40519

The net (a repair inverter driving five inverters) was routed without an open, and the layout
tool's own extraction joined it, but the open extractor, reading the DEF, left the driver's via
with no resistor to the trunk on Metal2.
The flow now extracts ``route.def`` with the open extractor, lists every net whose resistor network
falls apart (``scripts/split_nets.py``), and the stage ``eco`` removes those nets' wires and routes
them again.
The final DEF is checked the same way before the GDS merge.
On this layout the ECO rerouted the one net in 8 s, and no net of the final DEF falls apart.
Timing and area did not move.

Results
-------

::

   PASS  bench        14 of 14 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  slack        39 of 39 items passed, 261 s
   PASS  power        5 of 5 items passed, 1023 s
   PASS  gatesim      18 of 18 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  routing      6 of 6 items passed, 1376 s
   OPEN  mutants      1 of 2 items passed, 2027 s
   PASS  lvs          23 of 23 items passed, 2708 s
   PASS  drc          3 of 3 items passed, 2880 s
   SIGNOFF OPEN cahaba (not signed off): 28 passed; open: mutants

====================================  ===================================================
Figure                                Value
====================================  ===================================================
Setup slack, slow corner              +0.299 ns (``spi_mosi`` to the SPI command register)
Hold slack, fast corner               +0.086 ns
Power, full-load window               94.0 mW (typical corner, workload at +150 ppm)
Static IR drop                        0.54% on VDD, 0.41% on VSS, fed at the supply pads
Coverage                              99.5% of lines, 99.6% of branches
Mutants                               24 of 30 over all modules, 19 of 20 in control logic
Gate-level runs                       nine runs on both netlists from three random starts
                                      and from all ones
LVS                                   146,449 instances, 53,690 nets and 62 ports compared
DRC                                   591 rules and density; 914 bond-pad markers
                                      (``Pad.fR``) inside the kit's pads, not counted
====================================  ===================================================

The project's own checks on the same layout: insertion delay 2.275 ns and skew 0.388 ns
(``check_clock``, on the open extractor's SPEF of the final DEF), hold cells 1.59% of cell area, utilization 54.8%, scan shift through chains of
4,087 and 4,088 flops on the routed netlist, the four-state reset, idle power 7.8% of full load
(7.08 of 90.57 mW), and strap and via current at most 44% of the technology's DC limit (Metal1 on
VDD), read from this run's current files.

Rebuild from a clean checkout (signoff-2)
-----------------------------------------

``make signoff`` in a fresh clone of commit c50fcff rebuilt the chip from synthesis to the filled,
sealed GDS and ran the whole sign-off and the project's own checks, in about 1 hour 40 minutes.
The synthesized netlist and the final DEF were byte for byte those of ``route-13``, and the verdict
the same, now with the ``record`` check holding the main figures to ``runs/signoff.csv``:

::

   PASS  lvs          23 of 23 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 1956 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN cahaba (not signed off): 29 passed; open: mutants

The own checks of that commit (clock with its in-session extraction, hold cells, utilization,
reset, scan, power and strap current) all ended clean.

The sign-off also reports a figure ``clock_skew_ns`` of 0.666 ns, against the 0.388 ns of the
project's clock check, which takes the spread of the late arrivals at every flop and SRAM clock pin
of ``clk`` at the slow corner.
The sign-off states no limit on that figure and does not define it further; its port-register skew
is 0.03 ns in ``func`` and 0.58 ns in ``shift`` (limits 0.5 and 1.2 ns).

Open and not checked
--------------------

- Mutants: the six survivors over all modules change no output under any functional input that
  was found; the reasoning is in ``signoff/pending``. The bar of 26 is not met.
- The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as at a release over
  10,000 cells).
- Inside the kit's SRAM and pad layouts the deck checks nothing, as the sign-off treats them as
  black boxes.
- The rtl check proved 7,854 of 8,178 registers' next states and compared the rest over 64 random
  runs of 20,000 cycles.

Clock check and extraction
--------------------------

``check_clock`` first extracted the routed layout inside its own session and read an insertion
delay of 1.832 ns and a skew of 0.374 ns, the figures given for ``route-12``.
The same layout read back with the SPEF that the open extractor writes from the final DEF, as the
sign-off reads its parasitics, gives later arrivals: 2.275 ns and 0.388 ns.
The sign-off's own clock report agrees with the latter (the ``func`` port registers of ``clk`` at
2.107 to 2.137 ns at the slow corner, against 2.220 ns for the mean of all flops here).
The check now reads that SPEF; the cause of the difference inside one session was not found.
