Cahaba-LKD specification
========================

Cahaba-LKD sits between a spread-spectrum receiver's downconverter and its command decoder.
It correlates the downconverted samples against the PN code for five carrier hypotheses in each
of ``LANES`` Doppler lanes, steers the downconverter's NCO from the tracked hypothesis, and holds
the command enable low whenever a sideband, a harmonic or a code slip has captured the loops.
The chip is flat, in IHP SG13G2, with a 76-pad ring.
The core runs on one 137 MHz clock (``clk``, 7.299 ns).
The ADC interface and the SPI interface run on their own clocks and cross into the core through
synchronizers.

Two products are built from the same RTL.
``cahaba`` is release 1.0, with three lanes, and covers the tracked carrier and fourteen offsets.
``cahaba4`` is the derivative with four lanes, the planned size, and covers the tracked carrier and
all nineteen sideband and harmonic offsets.
Both have the same clocks, modes, port budgets, package, pad ring, pinout and power limits.

The ports, the SPI frame and the register map are given in the interface manual.
This document gives the function, the pipeline and the physical plan of both builds.

Builds
------

=======================  ================================  ================================
Item                     ``cahaba`` (release 1.0)          ``cahaba4``
=======================  ================================  ================================
Top module               ``cahaba`` (``rtl/cahaba.sv``)    ``cahaba4`` (``rtl/cahaba4.sv``)
Defines                  none (defaults ``CAHABA_LANES``   ``CAHABA_TOP=cahaba4``,
                         3, ``CAHABA_TOP`` ``cahaba``)     ``CAHABA_LANES=4``
Lanes                    3                                 4
Hypotheses               15                                20
SRAMs                    6                                 8
Offset words             14                                19
Design file              ``design.json``                   ``designs/cahaba4.json``
Flow settings            ``flow/settings.tcl``             the same, then ``flow/cahaba4.tcl``
Make                     ``make TARGET``                   ``make TARGET DESIGN=cahaba4``
Build folder             ``build/flow/``                   ``build/cahaba4/flow/``
Sign-off configuration   ``signoff/cahaba.toml``           ``signoff/cahaba4.toml``
=======================  ================================  ================================

``CAHABA_LANES`` sets ``LANES`` in ``cahaba_core``.
Each build has a top file of its own, which names its module, so that no view of the derivative
shares a cell or file name with the three-lane chip; the two files differ in the module's name
alone, and each build reads its own and not the other's.
``CAHABA_TOP`` names the top module that the testbench instantiates, and the testbench and the
reference model take both defines from the design file.
Besides the number of lanes, SRAMs and offset words, the lane count selects one piece of logic:
from four lanes on the energy unit registers its three settings locally (see
`The false-lock path`_).

Releases 1.0 and 1.2 stay buildable from their own commits (518dcc8 and 6019ef9), which
``make check-release`` rebuilds to their recorded netlists and final DEFs.
Release 1.3 is the next revision of both builds from one RTL, so its three-lane netlist differs
from release 1.0's.
Logic that only four lanes need is selected by ``LANES``, and a flow setting that differs is set in
``flow/cahaba4.tcl``, which is read after the common settings.

Data flow
---------

Complex samples (10-bit I and Q, two's complement) arrive at 24.56 Msps on ``adc_clk``, eight per
PN chip, and are written into an asynchronous FIFO.
The core takes one sample every five cycles at most and broadcasts it to every lane, together
with the carrier NCO phase and the early, prompt and late code chips.
Each lane derotates the sample by five carrier hypotheses in turn, one a cycle, and accumulates the
early, prompt and late correlations of each.
At the end of an integration period every lane dumps its thirty accumulators over five cycles.

The dumps go two ways.
The energy unit squares the prompt dumps at once, compares the strongest offset hypothesis with the
tracked one, checks the tracked early and late powers against its prompt power, and computes the
loop errors.
Each lane also writes a block-scaled copy of its prompt and early-minus-late dumps into its two
SRAMs, and the lock statistics keep windowed sums over the last W dumps from those words.
The carrier loop filter steers the downconverter's NCO over the east edge, and the code loop filter
adjusts the on-chip code NCO.
The lock state machine combines the per-dump comparison with the windowed statistics and gates the
command bits that the bit synchronizer recovers.

Units
-----

=========================  ======================  =================  =========================================
Unit                       Module                  Clock              Function
=========================  ======================  =================  =========================================
Clocking and test control  ``cahaba_clocking``     all                reset synchronizers, domain resets, clock
                                                                      gates, test muxes, forwarded clock
                                                                      divider
Input capture and FIFO     ``cahaba_capture``      ``adc_clk``,       capture registers, 8-word asynchronous
                                                   ``clk``            FIFO, stream monitor
PN generator               ``cahaba_pn_gen``       ``clk``            code NCO, LFSR, early, prompt and late
                                                                      chips, period end
Carrier NCO and fan-out    ``cahaba_nco``          ``clk``            slot schedule, sample register, carrier
                                                                      NCO, broadcast register
Doppler lane (``LANES``)   ``cahaba_lane``         lane gate,         fan-out register, five hypotheses,
                                                   bank gates         phase and accumulator banks, dump
                                                                      selection, block scaler, SRAM port
Energy and discriminator   ``cahaba_energy``       energy gate        squares, per-dump comparison, loop
                                                                      errors
Loop filters               ``cahaba_loops``        loop gate          carrier and code loop filters, steering
Lock statistics            ``cahaba_lock_stats``   statistics gate    windowed sums, fill count, window test
Lock state machine         ``cahaba_lock_fsm``     ``clk``            lock state, bit synchronizer, command,
                                                                      status and steering output registers
SPI slave                  ``cahaba_spi``          ``spi_sclk``       frame shifter, held frame, MISO
Register file              ``cahaba_regs``         ``clk``            registers, history read control
=========================  ======================  =================  =========================================

``LANES`` may be set from 3 to 6.
The requirements ask for the count nearest 31,000 cells after the first synthesis, which gave
34,670 cells at three lanes and 43,005 at four (area only), so release 1.0 has three lanes.
The derivative takes the planned four.
Every lane holds five hypotheses and two SRAMs, so the SRAM count is twice ``LANES``.

Hypothesis map
--------------

Hypothesis g = 5k + h is slot h of lane k.
Hypothesis 0 is the tracked carrier, with zero offset.
Every other hypothesis takes the offset that the host writes into ``OFFSET_FREQ[g]`` at address
0x20 + g, so the nineteen sideband and harmonic offsets of the requirements are hypotheses 1 to 19.

====  ===========  ======  ======  ======  ======  ======================  ===============
Lane  Slot 0       Slot 1  Slot 2  Slot 3  Slot 4  ``OFFSET_FREQ``         Built in
====  ===========  ======  ======  ======  ======  ======================  ===============
0     0 (tracked)  1       2       3       4       0x21 to 0x24            both
1     5            6       7       8       9       0x25 to 0x29            both
2     10           11      12      13      14      0x2A to 0x2E            both
3     15           16      17      18      19      0x2F to 0x33            ``cahaba4`` only
====  ===========  ======  ======  ======  ======  ======================  ===============

The chip gives the order of the offsets no meaning, and the host chooses which offset goes in which
word.
``cahaba4`` covers all twenty hypotheses.
``cahaba`` covers hypotheses 0 to 14, the tracked carrier and fourteen offsets, so the host must
leave out five of the nineteen.
A capture by an offset that no hypothesis holds is not seen by the sideband comparison, although
the window test's power and early-minus-late limits still apply.
At three lanes the addresses 0x2F to 0x33 hold no register (see the interface manual).

Lane 0 holds the tracked hypothesis, so only its early and late dumps of slot 0 feed the code slip
test, the code loop and the early-minus-late statistics.

Sample schedule
---------------

A slot counter in ``cahaba_nco`` runs 0 to 4 and wraps, one slot a cycle.
In slot 0 the core takes the next sample when the FIFO is not empty.
A sample that becomes available in slot 1 to 4 waits for the next slot 0, so one sample is taken
every five cycles at most (27.4 Msps against the ADC's 24.56 Msps, an 11.6% margin for clock
tolerance).
Because the counter runs freely, every wait for slot 0 lasts whole schedules of five cycles.

When a sample is taken, the sample register is loaded with the sample, the carrier NCO phase and
the three code chips, and the carrier and code NCOs advance.
The broadcast register then carries these to one fan-out register placed at each lane.

While ``datapath_reset`` is held or every lane is parked, the read side pops every word that
arrives and discards it.
The processed-sample count (register ``SAMPLE_COUNT``) counts taken samples only.

Carrier and code NCOs
---------------------

The carrier NCO is a 32-bit phase accumulator that advances by ``CARRIER_FREQ`` for every taken
sample.
It is cleared by ``datapath_reset``.
Its frequency comes only from the register.
The carrier loop's correction is sent to the downconverter on ``steer_data`` and is never added
here, because the downconverter already removes it from the samples.

The code NCO holds the code position as a chip index c (0 to L - 1, where L is ``CODE_LENGTH``)
and a 32-bit fraction f, in which 2^32 is one chip.
For every taken sample the fraction advances by ``CODE_RATE`` (nominally 2^29, one eighth of a
chip), and a carry advances c.
The code loop adds its correction to f once at each dump (see `Loop filters`_).
Both are cleared by ``datapath_reset``, which puts the first sample at the start of chip 0.

The code is a 10-bit Fibonacci LFSR.
Its chip is the state's bit 0, and the next state is the state shifted right by one with the parity
of ``state & CODE_TAPS`` entering at bit 9.
Chip 0 of every period is the chip of ``CODE_SEED``, so the code repeats every L chips.
The early chip is half a chip ahead of the prompt chip and the late chip half a chip behind:

================  ================  ================  ================
Fraction f        Early chip        Prompt chip       Late chip
================  ================  ================  ================
below 2^31        c                 c                 c - 1
2^31 and above    c + 1             c                 c
================  ================  ================  ================

Chip indices are taken modulo L.
A sample is the last of its integration period when the advance that follows it carries the chip
index from L - 1 to 0 (the prompt code epoch).
L must lie between 15 and 1023.

Lane pipeline
-------------

Every lane runs the same five-slot schedule, in lockstep.
The stages of one hypothesis are one cycle each:

1. The phase index p is bits 31 to 24 of the carrier phase plus bits 31 to 24 of the slot's offset
   phase, modulo 256.
   The slot's 32-bit offset phase then advances by the slot's offset frequency.
2. A quarter-wave table gives c = round(127 cos(2 pi p / 256)) and s = round(127 sin(2 pi p / 256)).
3. The four products I c, Q s, Q c and I s are formed.
4. The rotated sample is r_I = (I c + Q s) >>> 7 and r_Q = (Q c - I s) >>> 7, arithmetic shifts
   that round toward minus infinity, 11 bits signed.
5. The rotated sample is added to the slot's early, prompt and late accumulators (I and Q, 24 bits
   each), negated where that tap's chip is 1.

Each slot keeps its offset phase in a phase bank and its six accumulators in an accumulator bank of
its own, five of each in every lane, and no word moves from one bank to another.
A one-hot pointer (``at_head``) marks the bank at the head, which holds the slot whose stage 1
(phase banks) or stage 5 (accumulator banks) runs in that cycle.
The pointer steps to the next bank on every lane clock edge without an enable, because a sample
that waits for slot 0 waits whole schedules of five cycles, so every slot comes back to the head
in the cycle of its own stage.
The bank at the head is read in that cycle and loaded with its slot's new value at the end of it.
A bank is clocked only when its slot can change.
Hypothesis 0's offset frequency is zero, and that of every other hypothesis g is the register
``OFFSET_FREQ[g]``.

Release 1.2 kept the slots in five-deep rotating registers that moved every word on every cycle,
although a slot's words change only once in five cycles.
The sign-off's power check of run ``release-1.2`` put the derivative at 121.1 mW, of which the
accumulator rings took 39.6 mW and the offset phase rings 8.6 mW, and release 1.3 stores the
slots in gated banks to save much of that power.
Idle power does not change, since the lane gate already stops every bank of a parked lane.

Banks and selections
~~~~~~~~~~~~~~~~~~~~

====================  ==========  =============================================================
Register              Flops       Function
====================  ==========  =============================================================
``bank``              5 by 144    accumulator banks. Bank b holds early, prompt and late I and
                                  Q of one slot (24 bits each) and loads the adders' outputs
                                  through its gate ``g_bank[b].u_gate``
``phase_bank``        5 by 32     phase banks. Bank b holds the offset phase of one slot and
                                  loads the head plus the slot's offset frequency through its
                                  gate ``g_phase_bank[b].u_gate``
``at_head``           5           pointer to the head bank, reset to bank 0, steps every cycle
``bank_enable``       5           enables of the accumulator banks' gates, reset to all ones
``phase_enable``      5           enables of the phase banks' gates, reset to all ones
``phase_zero``        1           the phase head reads as zero
``cosine_live``,      1 each      stage 2 ran one and two cycles before
``product_live``
====================  ==========  =============================================================

With the head at bank s, the selections read these banks, modulo 5:

==========  ===========================  ====================================================
Selection   Bank                         Read by
==========  ===========================  ====================================================
Head        s                            stage 1 (phase banks), the adders, the block
                                         scalers' mantissas and the error terms
                                         (accumulator banks)
Tail        s - 1, the bank last         the block scalers' exponent and the error terms
            written
Dump        s - 2                        the dump outputs to the energy unit
==========  ===========================  ====================================================

Each selection is an AND-OR of the five banks under its own one-hot select, which is the pointer
or the pointer rotated by one or two banks, so every select is a register and adds no decode to
the paths into the adders and the phase advance.
After s steps of the pointer, bank b holds what release 1.2's rotating registers held at position
(b - s) modulo 5, so the head, the tail and the dump selection read its positions 0, 4 and 3.
The 32-bit phase advance is now done in one step, where release 1.2 split it over positions 4 and
3, so for the phase banks that map holds at positions 0 to 3.

The enables are decoded one cycle ahead and registered, so every gate's enable comes from a flop:

- accumulator bank b is clocked when it is at the head and either a rotated sample that can differ
  from zero is in stage 5 (stage 2 ran three cycles before) or its slot restarts. In every other
  cycle the adders' outputs equal the head, so the bank keeps the value that it would have been
  loaded with;
- phase bank b is clocked when it is at the head and either stage 1 takes an offset frequency or
  the lane is being cleared.

Offset phases are cleared by ``datapath_reset`` and when the lane is unparked.
From an unpark until the lane's first live sample has passed stage 1 of slot 4, the phase head
reads as zero and the bank at the head is loaded in every cycle, so every phase bank restarts from
zero within five cycles.
Both enables reset to all ones, so every bank also sees clock edges in reset, which a two-state
simulation that starts in reset needs to apply the banks' asynchronous reset.
The first edge after reset loads zero into every bank.

When the sample ends an integration period, the dump selection presents each slot's six sums,
including this sample, one cycle after the slot's last accumulation, and the slot's accumulators
restart from zero with the next period's first sample.
The dump outputs, the block scalers and the error terms read the same values in the same cycles
as in release 1.2, so no latency at the ports changes.

Every stage closes in one cycle at the slow corner.
The head selection lies in front of the 24-bit adders, and their sums drive all five accumulator
banks across the lane's band, so the accumulate stage's worst path is read at the slow corner in
both builds.

Latency from the ADC
~~~~~~~~~~~~~~~~~~~~

The cycles below count clk rising edges, from edge 1, the first edge after the ``adc_clk`` edge that
writes a sample into the FIFO.

===================================================  ===========
Step                                                 Edge
===================================================  ===========
Write pointer, first synchronizer stage              1
Write pointer, second synchronizer stage             2
Sample register (taken in slot 0)                    3 at the earliest
Fan-out register at the lane                         4
Stage 1 to stage 5 of slot 0                         5 to 9
Stage 5 of slot 4 (last slot's final accumulation)   13
Dump selection of slot 4                             14
===================================================  ===========

So the last slot's final accumulation of a sample lies at the earliest 12 cycles after edge 1.
A slower capture (one more synchronizer cycle, or a wait in slot 1 to 4) only delays it.

Dump word and block scaling
---------------------------

Each lane owns two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` single-port SRAMs behind the wrapper
``cahaba_sram``: the prompt memory and the error memory.
At every dump the lane writes one word into each, at address n modulo 256, where n is the core's
dump count (register ``DUMP_COUNT``), which every lane shares.

A word holds ten values v_j in block floating point.
For the prompt memory v_{2h} and v_{2h+1} are the prompt I and Q of slot h.
For the error memory they are (E_I - L_I) >>> 1 and (E_Q - L_Q) >>> 1 of slot h, the halved
early-minus-late difference, which fits 24 bits.

=========  =============================================
Bits       Field
=========  =============================================
63:60      exponent e, a right shift of s = e + 3
59:0       mantissa m_j of v_j at bits 6j + 5 to 6j
=========  =============================================

The shift s is the smallest value from 3 to 18 for which every v_j of the word lies in
[-2^(s+5), 2^(s+5)).
Each mantissa is m_j = (v_j + 2^(s-1)) >>> s, saturated to [-32, 31].
A 24-bit value always fits at s = 18, so the word covers the whole accumulator range.

Accumulator width
~~~~~~~~~~~~~~~~~

The rotated sample is at most 1,016 in magnitude (512 times 127 times 2, shifted by 7), and the
longest period is 1,023 chips of 8 samples (8,184 samples).
The largest sum is 8,315,000, below 2^23, so 24-bit accumulators never overflow at the nominal
code rate.

Memory schedule
---------------

The SRAM read data is registered at the macro, with no logic between ``A_DOUT`` and the capture
flops.
A lane's two SRAMs share address and control.

========================  ======================================================================
Access                    When
========================  ======================================================================
Dump write                the cycle after the block scaler's result, once per period
Prefetch read             the first free cycle after the dump write; address (n + 1 - W) mod 256
History read              any other free cycle, after an SPI request (see the interface manual)
========================  ======================================================================

The prefetch read fetches the word that dump n + 1 will retire from the window, so at the dump the
port only writes, and a read and a write never meet in one cycle.
With W = 256 the prefetched word is the one that the next write replaces.
The dump write has priority over a pending history read.

Lock statistics
---------------

The statistics keep, for every hypothesis g, the sum S_g of prompt power over the last W dumps,
and the sum S_E of the tracked hypothesis's early-minus-late power.
W is a power of two from 16 to 256 (register ``WINDOW``).

The power of a value pair (m_I, m_Q) in a word with exponent e is P = (m_I^2 + m_Q^2) << 2e.
This is the power of the scaled values divided by 2^6, exact because s is at least 3.
P is at most 2^41, so a 50-bit sum holds 256 of them.
S_E takes P from slot 0 of lane 0's error word.
It measures the size of the early-minus-late difference whatever the data sign, so alternating
command bits cannot cancel it.

When dump n is written, each sum adds P decoded from the word exactly as it is written, and, once
the window is full, subtracts P decoded from the prefetched word of dump n - W.
Adding and subtracting the same decoded values keeps the sums exact, so after W dumps of zero
signal every sum returns to zero.

A fill count of added dumps restarts, with every sum cleared, on any of these:

- ``rst_n`` or ``datapath_reset``;
- a write of ``WINDOW``;
- a lane's unpark taking effect;
- the loss of lock, whatever its cause;
- a stream break, locked or not.

The count is held at zero while ``LOOP_FREEZE`` is set, from its write on.
Until W dumps have been added nothing is subtracted and the statistics are not valid.

After each update the window test compares, for the running lanes:

- S_0 >= ``MIN_POWER`` << 16 (the tracked hypothesis is present);
- 16 max(S_g) < S_0 ``LOCK_RATIO`` over the offset hypotheses of unparked lanes (no sideband or
  harmonic is comparable);
- 16 S_E < S_0 ``ERROR_RATIO`` (the code is aligned).

The test takes ``LOCK_RATIO`` and ``ERROR_RATIO`` once as it begins and reads ``MIN_POWER`` in one
cycle.
The window is good when the statistics are valid and all three hold.

The false-lock path
-------------------

At each dump the energy unit takes the prompt I and Q of every lane's current slot, shifts them
right by ``ENERGY_SHIFT`` (arithmetic) and saturates them to 12 bits signed, and squares them in
parallel.
The shift is the value that stands when slot 0 is scaled, and it is held for slots 1 to 4 and the
free cycle.
Let P_g be the resulting power of hypothesis g.
The unit keeps the maximum of P_g over the offset hypotheses of unparked lanes in two registered
levels: the pair maximum takes the larger of lanes 0 and 1 and of lanes 2 and 3 (lane 2 alone at
three lanes), and the running maximum takes the larger of both pairs and the maximum held from the
dump's earlier slots.
The running maximum compares four inputs (up to three pairs and the held maximum), so up to six
lanes need no further level.
In the free cycle after slot 4 the squarers of lanes 0 and 1 square the tracked hypothesis's early
and late values, scaled the same way, giving P_E and P_L, and their larger is registered beside the
running maximum.
The limits P_0 ``SIDEBAND_RATIO`` and P_0 ``SLIP_RATIO`` are built by shift and add, one ratio bit
per slot over slots 1 to 4, from the two ratios as they stand when slot 0's power is taken.

Two comparisons follow, and their OR is the dump's false-lock flag:

- sideband: 16 max(P_g) > P_0 ``SIDEBAND_RATIO``;
- code slip: 16 max(P_E, P_L) > P_0 ``SLIP_RATIO``.

A code loop a chip off leaves the prompt near zero while one of early or late holds about half
the amplitude, so the slip comparison reveals it even where every prompt power falls together.

The flag is registered before the lock state machine reads it.
When the flag is set while locked, the state machine drops ``cmd_enable`` and ``cmd_valid`` and
leaves lock.
The flag exists only for dumps in which lane 0, which holds the tracked hypothesis, takes part.
The path has no arbiter, no SRAM access and no SPI access on it.

From four lanes on the register file sits in the north band, over 1 mm from the energy unit, so
the unit takes ``ENERGY_SHIFT``, ``SIDEBAND_RATIO`` and ``SLIP_RATIO`` into registers of its own
(``g_setting_stage``, 12 flops that reset to the register file's reset values) and uses a written
value one cycle later than at three lanes.
These registers hold settings and lie on no path from a dump, so they add no cycle to the drop.

Latency to the pin
~~~~~~~~~~~~~~~~~~

The table traces the drop of ``cmd_enable`` register by register from the last accumulation of the
dump's last sample, which is edge 0.
The names are those of the synthesized netlist below ``u_core`` and hold for both builds
(``build/flow/synth.v`` and ``build/cahaba4/flow/synth.v``), where synthesis flattens each vector
into bits and appends the cell kind (``power[0]$_DFF_PN0_``).
The lane's accumulator banks are one vector ``bank`` of five banks of 144 bits, bank b at bits 144b
to 144b + 143, so prompt I of bank b is ``bank[144b+48]`` to ``bank[144b+71]`` and prompt Q
``bank[144b+72]`` to ``bank[144b+95]``.
The last slot's final sums are loaded at edge 0 into the bank at the head, which is the tail until
edge 1 and the dump selection's bank from edge 1 to edge 2.
They stay in the same flops throughout, and the edges are those of release 1.2, whose ring held
them at position 4 and then at position 3.

================================  ===========================================  =========  ===========
Stage                             Registers                                    Cycles     Edge
================================  ===========================================  =========  ===========
Last slot's final accumulation    ``g_lane[k].u_lane.bank``, the bank last                0
                                  written (tail)
Dump selection                    ``g_lane[k].u_lane.bank``, the same bank     1          1
                                  read by the dump selection, and
                                  ``dump_valid``
Scaling by ``ENERGY_SHIFT``       ``u_energy.scaled_i``, ``scaled_q``,         1          2
                                  ``scaled_valid``
Squares                           ``u_energy.power``, ``power_valid``          1          3
Pair maximum                      ``u_energy.pair_max``, ``pair_last``         1          4
Running maximum                   ``u_energy.offset_max``, ``offset_done``,    1          5
                                  and ``early_late_max`` beside them
Comparisons                       ``u_energy.flag_sideband``, ``flag_slip``,   1          6
                                  ``flag_valid``
Lock state machine                ``u_lock_fsm.locked``                        1          7
Wait for the launch phase         ``u_clocking.launch_reg``, high one cycle    0 to 3
                                  in four
Pin register                      ``u_lock_fsm.cmd_enable``, loads             1          8 to 11
                                  ``locked`` AND ``CMD_PERMIT`` at launch
Output pad                        ``u_pad_cmd_enable.u_cell``                  under 1    pin settles
                                  (``sg13g2_IOPadOut16mA``), no register                  before
                                                                                          9 to 12
================================  ===========================================  =========  ===========

Both builds have exactly these stages.
Four lanes add no register stage on the path: they widen the scaling and squarer stages by one
lane (from 72 to 96 flops each), the pair maximum compares lanes 2 and 3 where three lanes pass
lane 2 through, and the pair maximum (48 flops) and running maximum (24 flops) are the same in
both netlists.

The lock state machine leaves lock at edge 7, and the pin register loads at the first launch edge
from edge 8 on, so the latency depends on the phase of ``fwd_clk`` at which the false lock is seen.
The output pad follows within the next cycle: about 7 ns at the slow corner (2.3 ns of clock
insertion, the register, and 4.2 ns for the 16 mA pad into 10 pF).

The testbench counts from the earliest edge at which the last accumulation can fall (edge 13 of
`Latency from the ADC`_) to the load of the pin register, since its pads have no delay.
The sample that ends a period may wait up to 4 cycles for slot 0, which moves edge 0 by as much.

==================================================  =============  =============
Count, in core cycles                               ``cahaba``     ``cahaba4``
==================================================  =============  =============
Wait for slot 0, before the last accumulation       0 to 4         0 to 4
Last accumulation to lock state machine             7              7
Wait for the launch phase and pin register load     1 to 4         1 to 4
Testbench figure, largest over the four phases      15             15
Output pad to the pin                               under 1        under 1
Worst case at the pin, against 20                   16             16
==================================================  =============  =============

The testbench trips a false lock at each of the four phases of ``fwd_clk``, with the longest wait
for slot 0, and reports the largest latency as ``false_lock_cycles``, which must not exceed 20.
By the table it is 15 in both builds, 12 to 15 by phase.
A single false lock at one phase can read up to three cycles short of this, as release 1.0's
figure of 14 did.
Each register stage that a later change adds on the path adds one cycle, and 4 cycles remain.

The bit synchronizer holds the bit that dump n completes until dump n's registered flag arrives.
A set flag suppresses it, so the bit from the dump that reveals a false lock never leaves the chip.

Lock state machine
------------------

The state machine has two states, searching and locked.
It declares lock, after a statistics update, when the window is good, the same dump's false-lock
flag is clear, no lane is parked, the loops run, the stream is unbroken and the update meets no
restart of the statistics.
An update meets a restart when the statistics take one in the same cycle, whether it was ordered in
the cycle before (a stream break or a loss of lock) or comes with that cycle (a write of
``WINDOW``, or a lane's unpark taking effect).
The state machine follows ``LANE_PARK`` and ``LOOP_FREEZE`` as written.
A lane counts as parked for it from the write of its park until its unpark has taken effect, so
lock is not declared while an unpark waits to take effect.
It leaves lock on the first of these:

- a set false-lock flag (``stat_false_lock`` is set);
- a window that is no longer good after an update (``stat_false_lock`` is set when the sideband or
  code test failed, and not when only the power fell);
- a parked lane, or ``LOOP_FREEZE`` set;
- a stream break;
- ``datapath_reset``.

Leaving lock restarts the statistics, so lock is declared again only after W new dumps.
The dump whose flag drops lock is not counted in the restarted window.
``cmd_enable`` is the AND of the SPI permission bit ``CMD_PERMIT`` and the locked flag, and only
the state machine sets the locked flag, so no SPI write can raise the pin behind a drop.
``stat_false_lock`` stays set until lock is declared again or the host clears it.

Stream breaks
~~~~~~~~~~~~~

A stream break is any of these:

- ``capture_reset``;
- a FIFO overflow;
- a step of the synchronized write pointer other than 0 or 1;
- more than 8 core cycles without a step of the synchronized write pointer, once the first step
  after ``capture_reset`` has been seen.

Write-pointer steps 10 or more core cycles apart are a break, 9 or fewer never.

Samples normally arrive every 5.58 core cycles, and a synchronizer moves a step by one cycle at
most, so a gap of one missing sample (about 11 cycles) always trips the last test.

Bit synchronizer
~~~~~~~~~~~~~~~~

A command bit spans B = 2^``BIT_LOG2`` dumps (1 to 16).
The synchronizer counts sign changes of the tracked prompt I between consecutive dumps, by the
phase of the dump count modulo B, in 6-bit counters.
When a counter would pass 31 all counters are halved.
The bit boundary is the lowest phase with the largest count, and bit sync is declared, while
locked, once that count reaches 16.
With B = 1 every dump is a bit and bit sync follows the lock.
The counters are kept when lock is lost.
A write that changes ``BIT_LOG2`` clears the counters and bit sync, which is decided again at the
next dump, at B = 1 too.

Each bit is the sign of the sum of the tracked prompt I over the B dumps before the boundary.
``cmd_data`` is 1 for a negative sum.
The carrier loop has a 180-degree ambiguity, which the command decoder resolves.
A bit leaves on ``cmd_valid`` only while ``cmd_enable`` is high and bit sync is declared, and only
after its dump's flag is known to be clear.

Loop filters
------------

The carrier loop is a decision-directed Costas loop.
Its error is the scaled tracked prompt Q with the sign of the scaled prompt I, and a scaled prompt
I of 0 counts as positive.
The 32-bit integrator adds the error shifted left by ``KI`` and saturates, and the steering word is
((integrator + (error << ``KP``)) >>> 12) saturated to 16 bits signed.
The word is taken from the integrator after this dump's addition.
One word leaves on ``steer_data`` with a one-period ``steer_strobe`` after each dump in which lane 0
takes part.
A dump without lane 0 updates neither loop.
The downconverter lowers the carrier frequency of its output by the word times its own step.

The code loop is first order.
At each dump it forms (P_E - P_L) << ``CODE_GAIN``, saturated to plus or minus 2^28, and adds it to
the code NCO's next advance, since a stronger early tap means that the received code is ahead.
The limit keeps every advance positive, so the code never steps back.

While ``LOOP_FREEZE`` is set both integrators hold, no correction is applied and no strobe is sent.
A freeze takes effect only between dumps, so no strobe is cut short.

Clocks, resets and modes
------------------------

=============  =============================================  ===========================
Clock          Source                                         Period
=============  =============================================  ===========================
``clk``        pad ``clk``                                    7.299 ns (``func``), 40 ns
                                                              (``shift``)
``adc_clk``    pad ``adc_clk``                                40.716 ns
``spi_sclk``   pad ``spi_sclk``                               50 ns
``fwd_clk``    port ``fwd_clk``, ``clk`` divided by 4         29.197 ns
=============  =============================================  ===========================

``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk``.
The forwarded clock is driven from a divider register on ``clk``.
The forwarded outputs (``steer_*``, ``cmd_*`` and ``stat_*``) are registered on ``clk`` with the
divider's launch phase as enable, one core cycle after the rising edge of ``fwd_clk``, so each
is stable for the three core cycles before the next rising edge and for one after it.
The constraints state this as a multicycle path, and the testbench asserts that these outputs
change only in the launch phase.

Resets
~~~~~~

=======================  =========================================================================
Reset                    Effect
=======================  =========================================================================
``rst_n`` (pin)          every domain at once, asynchronously. It is released in the ``clk`` and
                         ``adc_clk`` domains through their own two-flop synchronizers, and directly
                         in the SPI logic. Registers take their reset values.
``capture_reset``        capture registers and both sides of the FIFO. ``adc_valid`` is ignored
                         while it is held. It is a stream break.
``datapath_reset``       lanes, NCOs, PN generator, energy unit, loops, statistics and the lock
                         state machine, which drops ``cmd_enable``. The FIFO read side drains.
                         ``STEER`` then reads 0, while ``steer_data`` holds the last word sent
                         until the next strobe.
``spi_cs_n`` high        only the SPI bit counter and the MISO shifter.
=======================  =========================================================================

The host must hold ``spi_cs_n`` high while ``rst_n`` is released, because ``spi_sclk`` runs only
inside frames and the SPI logic has no synchronizer on it.
A finished frame (address, data and request toggle) is held in a register on ``spi_sclk`` that only
``rst_n`` clears, so raising ``spi_cs_n`` right after the last edge cannot cut its crossing into
``clk``, and a frame cut short writes nothing.
``capture_reset`` reaches the ``adc_clk`` domain through a reset synchronizer, and its release
takes effect after two ``adc_clk`` edges.
No port accepts a transfer while the logic behind it is in reset.

Clock gates
~~~~~~~~~~~

Each lane, the energy unit, the loops and the statistics sit behind a ``cahaba_clock_gate``
(``sg13g2_slgcp_1``, test enable on ``scan_mode``).
A unit's gate opens and closes only between dumps, so no strobe is left high behind a closed gate.
A lane's gate closes when it is parked, the energy unit's and the statistics' when every lane is
parked, and the loops' when they are frozen, each once the unit has finished the work of the last
dump.
While ``datapath_reset`` is held the gates pass the clock.
The registers written over SPI, the FIFO words and the statistics' sums load through clock gates of
their own in place of enable multiplexers.
A park, an unpark or a freeze takes effect 24 core cycles after the next take of a period's last
sample, or at the end of those 24 cycles when written within them, and at once when no sample has
been taken in the last 12 cycles, so never while a dump is in flight.
Unparking a lane clears its accumulators and offset phases, and its first dump counts after a full
integration period.
An unparked lane sits out the period that is running and writes an all-zero word at that period's
dump, so its first accumulated word comes with the next dump.
That all-zero dump counts in the fill when the lane was unparked while samples flowed, and not when
every lane was parked.

Below its lane gate every lane has ten bank gates, one for each accumulator bank
(``g_bank[b].u_gate``) and one for each phase bank (``g_phase_bank[b].u_gate``).
They are ``cahaba_clock_gate`` instances like the unit gates, with the test enable on
``scan_mode``, and are placed with their banks in the lane's band.

============================  ==============================================================
Gate                          Passes the clock
============================  ==============================================================
``g_bank[b].u_gate``          in the cycle in which bank b is at the head and a rotated
                              sample that can differ from zero is in stage 5, or its slot
                              restarts
``g_phase_bank[b].u_gate``    in the cycle in which bank b is at the head and stage 1 takes
                              an offset frequency, or the lane is being cleared
============================  ==============================================================

A bank gate opens for at most one cycle in five, within the schedule, and its banks drive no
strobe.
The enables (``bank_enable`` and ``phase_enable``, see `Lane pipeline`_) reset to all ones, so the
bank gates pass the clock while ``datapath_reset`` or ``rst_n`` holds the lane in reset.
The banks are scan flops like every other register of the lane and lie in the scan chains, and
in ``shift`` their gates pass the clock.

Modes
~~~~~

======  ===============  ===============================================================
Mode    Pins             Behaviour
======  ===============  ===============================================================
func    ``scan_mode`` 0  normal operation. ``scan_out`` is held low.
shift   ``scan_mode`` 1  test muxes put ``adc_clk`` and ``spi_sclk`` flops on ``clk``,
        ``scan_en`` 1    every clock gate passes its clock, the internal resets (the SPI
                         logic's included, which then ignores ``spi_cs_n``) follow
                         ``rst_n`` directly, and two scan chains shift at 25 MHz
======  ===============  ===============================================================

Each internal reset passes a ``cahaba_reset_mux`` (one ``sg13g2_mux2_2``) that selects the pin in
``shift``.
A bypass built of gates could glitch while its select and an input change together, and would hide
the synchronizer from the crossing check.

In ``func`` the datapath reset is launched by the register ``datapath_run`` on ``clk`` and reaches
the flops through its mux and its buffer tree, so its recovery and removal are timed against
``clk`` at 137 MHz at all three corners.
In ``shift`` the mux passes the ``rst_n`` pad.
The shift constraints bound that path by a maximum delay of 16 ns from the pin (0.4 of the 40 ns
period, clock latency ignored) and make no hold or removal check on it, so they show only that
``rst_n`` reaches every flop within 16 ns.
They do not show that a release of ``rst_n`` meets recovery or removal at any ``clk`` edge.
A tester must therefore release ``rst_n`` with ``clk`` stopped or at a falling edge of ``clk``.
By the bound the release then reaches every flop within 16 ns, before the next rising edge and
after the clock tree has passed the last one.

Test
----

Synthesis maps every register to the plain ``sg13g2_dfrbp_1``.
After the floorplan the scan swap replaces each of them in place by its scan twin, which is
``sg13g2_sdfrbpq_1`` (Q only, 63.5 um2) where nothing reads ``Q_N`` and ``sg13g2_sdfrbp_1``
(68.9 um2) elsewhere.

=============  ========================  ========================
Build          ``sg13g2_sdfrbp_1``       ``sg13g2_sdfrbpq_1``
=============  ========================  ========================
``cahaba``     2,440                     5,738
``cahaba4``    3,839                     6,635
=============  ========================  ========================

The flops form two chains of equal length, stitched by location after the first global placement.
No chain ends on a synchronizer's first stage.
``scan_out`` is the chain's last flop ANDed with ``scan_mode``.
The floorplan check and the chain trace count every flop of the design in the chains and find no
scan input left undriven.
A scan shift simulation flushes a pattern through both chains on the routed netlist.

Floorplan
---------

The core is a 3:2 rectangle with its long edges west and east, sized at 52% utilization of the
standard cells, with the growth of every flop into a scan flop, and the SRAMs from the first
synthesis.
Where the pads of an edge need a longer core edge, the core is widened at the same aspect.
From release 1.3 each build keeps its released core (``core_size``) instead of one sized from the
cells.
On the cores as built the floorplan starts at 51.9% (``cahaba``) and 55.4% (``cahaba4``) of
cells with scan growth and SRAMs.
The derivative's core is narrower than its outline, to stay 3:2 inside its pad ring (RTL freeze),
and its start misses the required 52%: meeting it takes a larger core and die.
The pad ring sits 140 um inside the die edge (bond pad and seal ring), and the core ring leaves
about 50 um inside the pads, so the core lies 370 um inside the die on every side.

The SRAMs form a column flush with the east core edge, a south stack for lanes 0 and 1 and a north
stack for the others.
Within a lane's pair the lower SRAM is mirrored (MX), so that both pin edges face one 120 um
channel, which holds the SRAM port registers and their hold cells.
A pair is 357.6 um tall (two SRAMs of 784.48 by 118.78 um and the channel).
Two pairs in one stack stand 20 um apart, back to back, and that gap holds no cells, so a stack of
two pairs is 735.1 um tall.
A 40 um corridor west of the column belongs to no unit and keeps rows free for cells of no unit
and for buffers added later.
The energy unit, the loop filters and the lock statistics take the gap between the stacks, where
the lanes' dumps meet and the steering pads are closest.
The capture FIFO, the PN generator and the carrier NCO sit in the middle of the western strip
beside the ADC pads.
Each lane's fan-out register is part of the lane, so it is placed with the lane.

Placement is guided by region constraints, which ``flow/floorplan.tcl`` derives from the lane count,
the cells of each unit and the instance names.
Every macro and pad is placed by a query on its name.

Three lanes
~~~~~~~~~~~

The south stack holds lanes 0 and 1 and the north stack lane 2, which leaves 918.3 um between
them.
Each lane takes the western strip (513.8 um wide) beside its own pair, together with its channel.
The band between the stacks holds the register file and the lock state machine in its upper 40%,
across the strip, the capture FIFO, the PN generator and the carrier NCO in the west half of the
rest, and the gap units in its east half and between the stacks.
The SPI logic takes a 300 by 120 um corner at the north-west of lane 2's strip, under its pads,
because ``spi_cs_n`` resets it within the last few ns before a clock edge.

Four lanes
~~~~~~~~~~

Each stack holds two pairs, lanes 0 and 1 at the south and lanes 2 and 3 at the north, 801.6 um
apart.
With a lane beside the top pair the north side would leave no room for the units that serve the
north pads, so a band along the north edge of the western strip (689.9 um wide) holds the SPI
logic, the register file and the lock state machine, which also holds the command and status
registers.
Its height is the area of their cells at 60% density (283.5 um at the first synthesis), and the
SPI logic takes its western 300 um.
Each lane takes a band of the strip whose height is the area of its cells at 60% density (about
397 um at the first synthesis), lanes 0 and 1 from the south edge up and lanes 3 and 2 from the
north band down, each together with its own channel.
The band that remains in the middle of the strip (400.7 um at the first synthesis) holds the
capture FIFO, the PN generator and the carrier NCO in its west half, beside the ADC pads, and the
gap units in its east half.
The gap units also take the space between the stacks.
The northern lanes' bands lie 280 to 340 um south of their pairs, below the north band.
The configuration words cross over 1 mm from the north band to the gap and the capture strip, so
the electrical repair after global placement buffers every wire longer than 400 um.

Clock tree
~~~~~~~~~~

The clock pad sits on the south edge west of the SRAM column (at most 640 um from the core's west
edge), because the south stack blocks buffering and vertical routing above the middle of that edge.
It lies 377 um from that edge at three lanes and 432 um at four.
The tree runs a trunk north through the western strip to a root near the centre of the sinks.
The lane gates and the other unit gates sit at that root, and each gated branch is balanced to
the ungated one.

Every clock tree (``clk``, ``adc_clk`` and ``spi_sclk``) is held, in both modes at all three corners
and in both builds, to two limits over its registers and its SRAM clock pins together:

- insertion delay from the clock pad to every register and SRAM clock pin at most 3.5 ns;
- spread of those arrivals (latest minus earliest, late arrivals with the derate) at most 0.6 ns.

In ``shift`` mode the test clock muxes put every register on ``clk``, so the SPI and ADC branches
count in the spread of ``clk`` there.

Each SRAM's clock pin is planned ahead of its port registers, which helps the read path's setup
into the capture flops and hold into the macro's inputs.
Because the SRAM pins count in the spread, a pin's lead over the earliest register of its tree is
bounded by 0.6 ns less the registers' own spread, and hold into the SRAM inputs beyond what that
lead gives is closed with hold cells.
The flow hangs each SRAM pin on the tree 0.15 ns ahead of its port registers as the placement's
estimate reads it (``sram_clock_lead``), and a pin that the tree's levels leave more than 0.1 ns
ahead of that gets a buffer of its own.
Routing adds more delay to the registers' leaves than to the SRAMs' nets, and in release 1.3 the
earliest SRAM pin lies 0.12 ns (``cahaba``) and 0.19 ns (``cahaba4``) ahead of the earliest register
in ``func`` at the slow corner, inside the bound.
Since release 1.3 the lanes' bank gates make some branches later than the rest, and the flow sizes
up the slowest buffer on the way to the latest register until that register lies within 0.08 ns
of the median arrival.
The read data keeps its hold margin while the SRAM clock leads the capture flops by less than the
fast-corner clock-to-output (about 1.85 ns) less the flops' hold, far beyond this bound.

Reset and scan enable trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath reset (from ``u_core.u_clocking.u_datapath_reset_mux``) and ``scan_en`` (from its pad)
reach nearly every flop and are static within each mode.
Each gets a buffer tree planned from the places of its loads after the first global placement,
before placement repair sees the nets.
The loads are cut in two along the longer side of their bounding box, in shares of whole clusters
of eight, until each cluster fits one buffer, which is placed at the cluster's centre.
The buffers are clustered the same way, level by level, up to the driver.
The pair of inverters that synthesis puts on the datapath reset is folded back first, so that the
tree sees all of its loads.
Each level is sized from the leaves up, from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, until its
output slew at the slow corner is at most 0.8 ns, a third of the library's limit.

==========================  ==========================  ==========================
Tree                        ``cahaba``                  ``cahaba4``
==========================  ==========================  ==========================
Datapath reset, loads       6,971                       9,105
Datapath reset, buffers     872, 109, 14, 2             1,139, 143, 18, 3
``scan_en``, loads          8,178                       10,474
``scan_en``, buffers        1,023, 128, 16, 2           1,310, 164, 21, 3
==========================  ==========================  ==========================

Placement repair then adds buffers on the reset's leaves where it judges that switching neighbours
could disturb a reset pin.
After that repair every buffer of both trees and their nets are marked dont_touch, so that timing
repair does not take the trees apart again.
The recovery and removal of the datapath reset are reported at each corner with the hand-off
(``reset_tree_<corner>.txt``).

Ties
~~~~

Electrical repair gives every tied pin a tie cell of its own.
Once the last repair has run, at the end of global routing, the tied pins of one macro or one unit
share a tie cell again, at most eight pins whose places span at most 50 um.

Long wires
~~~~~~~~~~

The electrical repair buffers a net for its slew, its load or its length.
The length rule is 800 um at global routing in both builds (``design_max_wire``) and at placement in
``cahaba4`` (``place_max_wire``), derived from the slow corner's library and the flow's wire values in
``doc/wire_rule.txt``, which ``scripts/wire_rule.py`` writes.
A cell of 0.3 pF load limit (``sg13g2_buf_1``, the flops and most gates) reaches its limit behind
1,174 um of wire, and ``sg13g2_buf_2`` reaches the slew limit behind 2,226 um.
Repeaters make a wire faster only beyond 1.3 to 1.65 mm, and a line of ``sg13g2_buf_2`` cut every
800 um costs 0.864 ns/mm against 0.955 ns/mm cut every 400 um.
The detailed router takes nets round the SRAM column at up to twice their global route's length (90th
percentile, release 1.3), and at 800 um a net of a 0.3 pF cell stays under its limit at twice that
length.
A few nets detour further.
The ECO stage therefore repairs slew and load once more on the extracted routed wires, with a
margin of 10%, and routes again each net that touches a new or resized cell.
These figures are estimates from a fitted drive and Elmore wires, and the slew figures err long.

Power grid
~~~~~~~~~~

The power grid has a core ring on TopMetal1 and TopMetal2, a mesh of TopMetal2 (horizontal) and
TopMetal1 (vertical) straps, and Metal1 followpins.
The ring's VDD and VSS lines are 10 um wide and 5 um apart, the space that the kit's rule TM2.bR
recommends beside a TopMetal2 line wider than 5 um over a run of more than 50 um.
The SRAMs block Metal1 to Metal4, so each gets Metal5 straps across its Metal4 supply pins, tied
up to TopMetal1.
Signals route on Metal1 to Metal5.
The four core supply pads stay the grid's only sources in both builds.

Sizes and margins
-----------------

=====================================  =============================================================
Figure                                 Derivation
=====================================  =============================================================
Lane throughput                        137 MHz / 5 = 27.4 Msps, 11.6% above 24.56 Msps
Samples per chip                       24.56 Msps / 3.07 Mcps = 8
Accumulator                            24 bits, for 8,184 samples of at most 1,016
Dump word                              s = 3 to 18 covers 24-bit values with 6-bit mantissas
Window sums                            50 bits, for 256 powers of at most 2^41
FIFO depth                             8 words, for a 3-cycle crossing plus a 5-cycle slot wait
Stream gap threshold                   8 cycles, between 7 (normal step) and 10 (one lost sample)
False-lock latency                     15 cycles to the pin register, 16 at the pin, of the 20
                                       allowed, in both builds
Clock spread                           0.6 ns over registers and SRAM clock pins, with a planned
                                       SRAM lead of 0.15 ns at placement
=====================================  =============================================================

The physical sizes below come from the synthesis and floorplan of each build.
The figures of ``cahaba4`` are those of its first synthesis and placement, and its outline joins
its locked limits at its RTL freeze.

=====================================  ===========================  ===========================
Figure                                 ``cahaba``                   ``cahaba4``
=====================================  ===========================  ===========================
Cells after synthesis                  34,819                       44,589
Registers after synthesis              8,175                        10,470
Cell area, with scan growth            681,158 + 133,494 um2        872,115 + 170,971 um2
SRAM area                              559,083 um2 (6)              745,444 um2 (8)
Core                                   1,338.2 by 2,011.0 um, set   1,514.4 by 2,271.8 um
                                       by the 26 west pads
Die                                    2,079 by 2,752 um            2,255 by 3,013 um
                                       (5,721,408 um2)              (6,794,315 um2)
Utilization at the floorplan           51.0%                        52.0%
Utilization after placement            52.8%                        55.0%
Stacks, south and north                735.1 and 357.6 um           735.1 and 735.1 um
Gap between the stacks                 918.3 um                     801.6 um
Western strip                          513.8 um                     689.9 um
=====================================  ===========================  ===========================

Release 1.0's sign-off counts its synthesized cells as 34,795, and its utilization after routing is
54.8%.

From release 1.3 the outlines are kept as released (``core_size`` in the settings) and no longer
sized from the cells.
Release 1.3's banked lanes (40,435 and 53,163 cells after synthesis, 734,573 and 954,073 um2 of
cells) filled them to 53.0% and 54.4% at the floorplan; the starts of the present builds are given
under Floorplan.
The derivative's lane bands are sized at 70% of their cells' area (``lane_band_density``), so that
the middle band of its western strip keeps 404 um for capture and the gap's units.
The routed layouts are held to 60% utilization, the 52% that sized the outlines and the 8 points
that the clock tree and the repairs add.

RTL freeze
----------

Release 1.0's RTL is frozen at commit 6594f4a, the last commit that changed ``rtl/`` before the
release.
The whole sign-off of run ``signoff-1`` passed every check on it but the mutant count, which the
testbench, not the RTL, must raise.
The derivative's RTL changes (the lane count from a define, the derivative's own top file, and the
energy unit's setting stage in commit 81a85c7) must leave the three-lane synthesis equal to release
1.0's netlist.
The derivative's RTL is frozen at commit e8424ad, the last commit that changed ``rtl/``, which gave
it a top file of its own (``rtl/cahaba4.sv``).
Its synthesized netlist is byte-equal to that of commit 81a85c7, which the first full pass (run
``cahaba4-route-1``) took to a sealed, filled GDS and through the whole sign-off.
The outline that joins the derivative's limits is the one that its floorplan makes from the frozen
netlist: a 3:2 core of 1,514.4 by 2,271.8 um at 52% of 872,115 um2 of cells, 170,971 um2 of scan
growth and 745,444 um2 of SRAM, inside the 76-pad ring, which gives a die of 2,255 by 3,013 um,
6,794,315 um2.
From release 1.2 the derivative's north pad row stands 38 um further in from the die edge, so that
its bond wires meet the package's assumed angle rule, and the core gives up 11 rows on its north
edge inside the same die.
From release 1.5 its west and east edges move in by 13.92 um each, so that the core stays a 3:2
rectangle of 1,486.56 by 2,230.2 um.
A later RTL change, in either build, needs a reason from a report, a review or a failing test.
Release 1.3's lane change (commit 9f6f83c) has the power report of run ``release-1.2`` for its
reason, and changes the three-lane netlist too, so from it on release 1.0 and 1.2 are rebuilt from
their own commits (``make check-release``) and no longer from this tree.
Release 1.5's lock-path change (commit 4d1d6d8, the last commit that changed ``rtl/``) has the
testbench's runs ``false_locks``, ``window`` and ``park_slots`` for its reason, which fail on the RTL
before it: settings written within a dump or a window test, a stream break at a statistics update,
and an unpark before the update.
