First synthesis and the lane count
==================================

Runs ``synth-lanes4`` and ``synth-lanes3``.

``LANES`` sets the area, and the requirements accept 3 to 6 after the first synthesis, taking the
count nearest 31,000 cells.
The whole chip was synthesized at four lanes, then at three, first for area alone (no
constraints, which gives the smallest count) and then with the functional constraints of the flow.

=========  ======================  ========================
``LANES``  Cells, area only        Cells, flow synthesis
=========  ======================  ========================
4          43,005 (10,255 flops)   44,597
3          34,670 (8,165 flops)    34,768 (8,175 flops)
=========  ======================  ========================

A lane with its share of the energy unit, the statistics and the offset registers costs about
8,300 cells, so three lanes come nearest 31,000 and ``LANES`` is 3.
This leaves fifteen hypotheses (the tracked carrier and fourteen offsets) and six SRAMs.

Cells per unit after placement at three lanes (run ``place-1``), against the plan's estimates:

==============  ======  ======
Unit            Cells   Plan
==============  ======  ======
clocking        47      300
capture         486     500
PN generator    1,080   400
NCO             615     500
energy          4,750   3,500
loops           1,476   1,200
statistics      3,149   2,000
lock FSM        1,122   700
SPI             347     1,200
registers       2,390   (with SPI)
lane 0          6,836   5,500
lane 1          6,667   5,500
lane 2          6,648   5,500
other           4,581   ,
total           40,194
==============  ======  ======

"Other" is buffers and ties added by placement repair.
The plan underestimated every datapath unit.
The energy unit's eight 12-bit squarers and their shift stages alone take about 2,700 cells, the
statistics carry 1,050 flops of window sums, the PN generator walks eight chips a cycle to find
chip L - 1 after a change of the code, and the register file holds 14 offset words of 32 bits.
No unit was padded or trimmed to reach a count.
