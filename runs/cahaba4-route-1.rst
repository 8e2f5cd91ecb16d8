First full pass of the four-lane derivative
===========================================

Run ``cahaba4-route-1`` took ``cahaba4`` (RTL of commit 81a85c7, layout scripts of commit 2a658ab)
from its placement (``runs/cahaba4-place.rst``) through the clock tree, routing and the ECO stage
to a sealed, filled GDS, and then through the whole sign-off (``signoff run
signoff/cahaba4.toml -j 8 --record``, from a clean checkout of aff59ac with the layout copied in).

.. image:: images/cahaba4-route1-final.png
   :width: 320

The routed layout, drawn by ``flow/image.tcl`` with the supply mesh left out.

Layout
------

Each stage ran once, with the three-lane chip's settings and the derivative's own
(``flow/cahaba4.tcl``: the band density and the long-wire buffering at placement), eight threads.

================  ==============  ===========  ========  =========================================
Stage             Setup WNS       Hold WNS     Time      Note
                  (ns, slow)      (ns, fast)
================  ==============  ===========  ========  =========================================
Placement         -0.218          (not timed)  64 s      ideal clocks
Clock tree        +0.293          +0.100       75 s      hold cells 1.71% of cell area
Global route      +0.294          +0.100       47 s      no edge short of tracks
Detailed route    (not timed)     (not timed)  46 s      0 violations, no antenna violation
Final             +0.321          +0.068       15 s      sign-off's extraction; the layout tool's
                                                         own reads -1.06 ns, as at three lanes
GDS               (none)          (none)       46 min    merge, seal ring and the kit's fill,
                                                         Activ and poly most of it
================  ==============  ===========  ========  =========================================

Global routing left 2,504 gcell edges over their adjusted capacity, all with free tracks, mostly at
the mouth of lane 0's SRAM channel, and detailed routing ended with no violation.
The layout tool's extraction after routing puts about 1.85 pF on each pad net and reads setup at
-1.06 ns on ``spi_mosi``, as it did for release 1.0 (-1.13 ns there); timing is judged by the
sign-off's extraction, which gave +0.321 ns.
This record first named ``spi_cs_n`` for that path, which reads +0.470 ns there on a recovery path
(run ``pad-correlation``).
The clock tree's SPI test clock mux took ``clk`` one level above its leaf (spread 0.214 ns in
``shift`` at placement), as at three lanes, and each SRAM clock pin was hung on the tree net that
brings it nearest 0.3 ns ahead of its port registers (0.17 to 0.35 ns ahead at placement).

Sign-off
--------

The whole sign-off passed 28 checks and failed one, ``mutants``, which read 0 of 30 caught:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 280 s
   PASS  clocks       16 of 16 items passed, 567 s
   PASS  gatesim      24 of 24 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 2131 s
   PASS  lvs          24 of 24 items passed, 2913 s
   PASS  drc          3 of 3 items passed, 3056 s
   FAIL  mutants      0 of 2 items passed, 3134 s
           fail all: 0 % (at least 85), 0 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL cahaba4 (not signed off): 28 passed; failed: mutants; not applicable: frozen,
   rebuilt, levels, faults, record

========================================  ======================  ==============================
Figure                                    ``cahaba4``             Limit
========================================  ======================  ==============================
Setup slack, both modes, three corners    +0.321 ns               >= 0
Hold slack, both modes, three corners     +0.068 ns               >= 0
Clock skew as the sign-off reports it     0.283 ns                <= 0.6 ns
Clock latency (``clk``, slow)             2.126 ns                <= 3.5 ns
Cells after synthesis (sign-off's count)  44,563                  <= 86,000
Utilization after routing                 56.3%                   (52% at the floorplan)
Power, full load, typical                 122.3 mW                (none)
Static IR drop                            0.61%                   <= 3% per rail
Coverage, lines and branches              99.5% / 99.6%           >= 90%
DRC with density, LVS                     0 violations, match     clean
False-lock latency (bench)                15 cycles               <= 20
Die                                       2,255 by 3,013 um,      (joins the limits at the RTL
                                          6,794,315 um2           freeze)
========================================  ======================  ==============================

The worst paths in the sign-off's reports (``timing/func/*/setup.rpt`` and ``hold.rpt``):

========================================================  ===========  ==========  ============
Path                                                      Check        Corner      Slack (ns)
========================================================  ===========  ==========  ============
``spi_mosi`` to ``u_spi.shift[0]``                        setup        slow        +0.321
``u_pn_gen.pending[30]`` to ``u_pn_gen.pending[31]``      hold         fast        +0.068
(both modes)
========================================================  ===========  ==========  ============

The SPI input stays the worst setup path, as in release 1.0 (+0.245 ns there); the north band puts
the SPI logic under its pads.

The mutant figure was the tool's, not the bench's: the mutant check compiles the RTL without the
file that holds the top module, beside the mutated copy, and it finds that file by the module's
name.
With the top's name taken from a define (``module `CAHABA_TOP``), it found no such file, compiled
the unmutated top with the mutated one, and the unmutated one was simulated, so every run passed.
The three-lane check had the same fault from the same change.
Commit e8424ad gives each build a top file that names its module (``rtl/cahaba.sv``, back to
release 1.0's text, and ``rtl/cahaba4.sv``, which differs from it in that name alone), and both
synthesized netlists stayed byte-equal, so every other figure of this run stands.
The mutant check was then run again on both builds (below).

Own checks
----------

Run on this layout with ``make check-layout checks DESIGN=cahaba4`` (the strap and via currents from
this sign-off run's IR analysis):

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Clock trees (``make check-clock``)     clean: ``clk`` spreads 0.510 / 0.357 / 0.266 ns over
                                       registers and SRAM pins at slow / typical / fast in both
                                       modes (registers 0.276 ns and SRAM pins 0.235 ns ahead at
                                       slow in ``shift``), insertion 2.349 ns at most; ``adc_clk``
                                       and ``spi_sclk`` within 0.08 ns
Hold cells                             1,333 cells, 1.67% of cell area
Utilization                            56.3%
Four-state reset                       passed
Scan shift, routed netlist             two chains of 5,235 flops, shift passes
Idle against full-load power           6.973 of 118.575 mW, 5.9%, lanes 1111 parked, loops
                                       frozen
Strap and via current                  clean, Metal1 at most 42.9% of its limit (VSS)
Split nets in the extraction           none
=====================================  ==========================================================

The mutant check, run again after the top file fix (``signoff run signoff/cahaba4.toml --only
mutants -j 4``, commit ad30f8f), caught 25 of 30 over all modules (26 needed) and 20 of 20 in
control logic.
The five survivors are the three-lane chip's survivors in another numbering (4, 13, 21, 22 and
28 here; 5, 13, 21, 0 and 25 at three lanes), each undecided by the command's proof, and each
stands on the same own proof (``formal/``; the ``cahaba4:mutants`` row of ``signoff/pending``).
The same run for the three-lane chip gave 24 of 30 and 20 of 20, as release 1.0 did.
With that item listed, the derivative's sign-off is open on the mutant count alone.

What was not run
----------------

The kit's extra DRC rules were left out (``[decks] extra_rules = false``), and DRC and LVS inside the
kit's SRAM and pad layouts were not run, as for release 1.0.
No hand-off views were written for the derivative; its hand-off follows its closure.
