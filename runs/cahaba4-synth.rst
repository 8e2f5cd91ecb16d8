First synthesis of the four-lane derivative
===========================================

Run ``cahaba4-synth`` synthesized ``cahaba4`` (``make synth DESIGN=cahaba4``, four threads) with the
flow's script, kept registers and kept unit hierarchy, the same as release 1.0.
The first synthesis, of release 1.0's RTL at four lanes (commit a5d5e3a with the top's defines),
gave 44,610 cells, 10,458 of them registers.
The synthesis of commit 81a85c7, which adds the energy unit's setting registers at four lanes
(``runs/cahaba4-place.rst``), gave 44,589 cells and 10,470 registers, and is the one counted below.

=============================  ============  =========  ==========  ==========
Unit                           Plan (cells)  Cells      Registers   Three lanes
                                                                    (cells)
=============================  ============  =========  ==========  ==========
Capture and FIFO               500           490        227         479
PN generator                   400           1,068      138         1,114
Carrier NCO and fan-out        500           612        159         607
Lane, each of four             5,500         6,753      1,688       6,296 to
                                                                    6,470
Energy and discriminator       3,500         5,937      540         4,803
Loop filters                   1,200         1,499      150         1,459
Lock statistics                2,000         3,510      1,207       3,222
Lock state machine             700           1,110      197         1,109
SPI and register file          1,200         3,128      1,090       2,742
Clocking                       300           37         10          34
Pads and top                   (none)        186        0           188
Total                          about 32,000  44,589     10,470      34,819
=============================  ============  =========  ==========  ==========

The counts are those of ``build/cahaba4/flow/reports/synth_cells.txt`` and, for three lanes, of
``build/flow/reports/synth_cells.txt`` at the same commit, whose netlist is byte-equal to release
1.0's.
Each lane's cells include its two SRAM macros.
The plan's estimate of about 32,000 counted IHP's adders too lightly, as release 1.0 already showed
at three lanes; the plan's own figure for the flow netlist at four lanes is 44,597, which this run
meets within 0.02%.
The units that grow with the lane count are the lanes, the energy unit (one more squarer and its
operands, and the setting registers), the lock statistics (five more hypotheses to rank) and the
register file (five more offset words).

The synthesis estimate said the clock was missed by 0.98 ns on the register file's sample counter
(``u_core.u_regs.sample_count``), by an estimate of the layout that the placement does not bear out:
that counter is not among the endpoints that miss at placement (``place_failing_func.tsv``).
At 44,589 cells the derivative is well under its ceiling of 86,000.
