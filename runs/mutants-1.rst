Mutant tests after RTL freeze
=============================

Runs ``mut_d1``, ``mut_d2`` and ``mut_d3``: three attempts at bench runs that show the survivors of
the mutant check, each followed by
``signoff run signoff/cahaba.toml --only bench,mutants -j 3 --out build/mut_dN`` (``-j 4`` for the
first).
Run ``signoff-1`` had left the check at 24 of 30 mutants caught over all modules, against 26 needed,
and 19 of 20 in control logic.
The RTL and the draw were not changed.
The new runs stood in ``[[extra_bench]]`` of ``signoff/cahaba.toml`` for the three attempts.
Because such runs do not count at a release, they were then moved into the bench of
``design.json``, which now holds twelve runs, the most that the sign-off takes, and into
``tb/bench.mk``.
They pass in Verilator and in the four-state simulator.

The survivors
-------------

=====  =====================================  ==================================================
No.    Place                                  Change
=====  =====================================  ==================================================
0      ``cahaba_lane.sv:369``, lane 2         ``word_valid`` never reset
5      ``cahaba_nco.sv:75``                   ``bcast_code[2]`` inverted at the register's
                                              output, which also feeds its hold path
13     ``cahaba_clocking.sv:185``             pin A (``scan_mode``) of the ``scan_out[1]`` gate
                                              stuck at 0
21     ``cahaba_sram.sv:16``, lane 1          ``A_REN`` of the prompt memory held high, so that a
                                              write also reads the word written
25     ``cahaba_lane.sv:237``, lane 2         ``tap_live`` loaded in every cycle but slot 3
27     ``cahaba_lane.sv:479``, lane 2         ``hist_pending`` never reset
95     ``cahaba_spi.sv:19`` (control logic)   ``scan_mode`` stuck at 0 in the SPI frame reset
=====  =====================================  ==================================================

The command treated all seven alike in every run.
Each bench run passed with the mutant in, so each log under ``mutants/runs`` ends in ``BENCH PASS``.
Its proof that the mutant changes no output went past the one-cycle check to the sequential proof
(``dprove`` under a CPU limit of 20 s), whose log is empty, so the mutant was left undecided and
counted as a survivor.
None was set aside under the rule for SRAM pins or the one for a clock gate's test pin.

First attempt: each reset in every slot
---------------------------------------

The run ``reset_slots`` applies each reset alone at points spread over a dump's sequence, with the
first access after it:

- ``rst_n`` with ``clk`` stopped at 0, 3, 6, 9 and 12 cycles after a dump's last accumulation (the
  dump register, the scaler, the dump write and the prefetch, and every slot of the lane schedule),
  released before the clock starts again.
  The forwarded outputs and ``scan_out`` must be low at once and stay low until the first edge, and
  the first frame, ``CONTROL``, ``STATUS``, ``DUMP_COUNT``, ``HIST_STATUS`` and ``HIST_DATA_LO`` must
  read their reset values.
- ``rst_n`` 0 to 5 cycles after the last edge of a ``HIST_CTRL`` write to lane 2, with the clock
  running and stopped, while the request waits, issues and is served.
  The history registers read 0 afterwards, and a read while ``DATAPATH_RESET`` is held is refused
  with the data unchanged.
- ``datapath_reset`` landing 4 cycles before to 14 cycles after a dump's last accumulation, then the
  release, a history read of lane 2 in the first frame, and the words of lanes 1 and 2 two dumps
  later against the model.

The run passes on the RTL (1.0 ms simulated, 1.6 s in Verilator).
Every survivor passed it as well: 24 of 30 and 19 of 20.

Second attempt: parks, history reads and cut frames in every slot
-----------------------------------------------------------------

The run ``park_slots`` covers the ports that meet inside a lane:

- 21 history reads whose request lands from 6 cycles before to 14 cycles after a dump's last
  accumulation, alternately of lanes 1 and 2 and of both memories, on the address that the dump writes
  and on the one that the prefetch reads.
  Each word is checked against the model at the dump that ``HIST_STATUS[15:8]`` names.
- Six parks of lane 1 or 2 landing in each slot after a period's last sample while samples flow,
  each with the refused read and the other lane's word, and six unparks landing 0 to 15 cycles after
  the last sample before a pause, on both sides of the 12-cycle test for flowing samples.
  The lane's first full period and the word of the period in which it was parked are checked.
- Write and read frames cut short at each of edges 1 to 47, after which ``MIN_POWER`` must hold its
  value and the next frame must work.

The run passes (1.2 ms, 1.9 s).
No survivor was caught: 24 of 30 and 19 of 20.

Third attempt: ``scan_mode`` at RTL
-----------------------------------

The specification gives three outcomes for ``scan_mode``: the test muxes put the SPI logic on
``clk``, that logic then ignores ``spi_cs_n``, and every internal reset follows ``rst_n``.
The run ``scan_mode`` drives ``scan_mode`` high with ``scan_en`` low, so that a netlist's chains
keep their flops' functional values:

- A write of ``CODE_SEED`` and reads of ``ID`` and ``CODE_SEED``, each a frame of 48 ``clk`` edges at
  25 MHz with ``spi_cs_n`` high but for a pulse from edge 20 to edge 30.
  The write must land and the reads must return the registers on ``spi_miso``.
- ``rst_n`` pulsed in ``scan_mode`` with ``clk`` stopped at 1, 4, 7, 10 and 13 cycles after a
  dump's last accumulation, then ``clk`` at 25 MHz for 20 cycles, back in ``func`` the registers
  that no clock gate loads at their reset values, and a whole bring-up after the last.

The run passes (0.4 ms, 0.6 s) and catches survivor 95, whose frame never starts while ``spi_cs_n``
is high:

::

   OPEN  mutants      1 of 2 items passed, 772 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

=========  =====================================  ==============  ===============
Run        Bench runs                             All modules     Control logic
=========  =====================================  ==============  ===============
signoff-1  the design's nine                      24 of 30        19 of 20
mut_d1     and ``reset_slots``                    24 of 30        19 of 20
mut_d2     and ``park_slots``                     24 of 30        19 of 20
mut_d3     and ``scan_mode``                      24 of 30        20 of 20
=========  =====================================  ==============  ===============

Why the rest survive
--------------------

Survivor 13 changes no output in any mode, because the RTL ties the chain tails of ``scan_out`` low
and only the stitch after placement connects them.
``formal/scan_out.ys`` proves every output and register of ``cahaba_clocking`` equal with the pin
stuck (175 of 175 equivalences).

Survivor 25 differs from the RTL only in the cycle after ``hold_live`` loads.
Its readers take it in slot steps 4 to 7 of a sample, when both versions hold that sample's
``hold_live``, because samples reach a lane at least five of its clock edges apart.
The one exception is the first edge of an unparked lane, which clears the slot steps.
``formal/tap_live.ys`` proves the lane equal to the RTL under that rule, which ``formal/lane_unit.sv``
builds into the lane's inputs (4,729 equivalences, induction over 10 cycles).

Survivor 21 leaves the written word in the capture flops for the cycle after a dump write.
The prefetch read follows in the next cycle, unless a clear or a reset ends the dump sequence.
The prefetch register loads three cycles after the write, and with ``scan_mode`` low the register
file takes the read data only with ``hist_done``, three cycles after a history read issues.
The word shows only with ``scan_mode`` high, where the history data's clock gate passes every cycle.
That is the case that the command sets aside for a clock gate's test pin held low by
``[[inserted]]``, which it did not reach here.
``formal/sram_read.ys`` proves the lane equal to the RTL but for that memory's read path (4,282
equivalences, induction over 26 cycles), with ``formal/sram_stand_in.sv`` for the macro: a read
returns its address and a write with ``A_REN`` high the word written, so a difference on the pins
reaches the read data.

Survivor 5 toggles ``bcast_code[2]`` between takes, and shows the true early chip in the second
cycle after a take.
A lane takes the code into ``hold_code`` at exactly that edge, because its gate opens again after a
park only with a clear, which drops the sample's slot steps.
No reset, park or history read of the three attempts moved that edge.
A first proof over the NCO, the clocking unit and one lane, with the clock gate modelled half-cycle
by half-cycle, left the lane's early-chip tap unproven after 28 minutes and was not kept.
It was replaced by two proofs joined by a rule (``formal/bcast_code.ys``, 6 s): the mutated NCO
equals the true one with the early chip inverted by a one-bit model (``formal/code_flip.sv``), and
lane 2 equals the RTL when that chip is inverted at every lane edge but the one that loads it into
a sample, unless that edge is a clear (4,739 equivalences, induction over 4 cycles).
``formal/drive.sby`` proves that rule on the core (below).
Both proofs fail on a bad input (``bcast_code_model_fault.ys``, ``bcast_code_rule_fault.ys``).

Survivors 0 and 27 lack a reset on lane 2's ``word_valid`` and ``hist_pending``.
In ``func`` every datapath reset passes at least one lane clock edge, because the lane gates pass
the clock while the datapath is held and ``datapath_run`` stays low for an edge after
``core_rst_n`` rises.
At that edge both registers load 0, since their sources are in reset and the register file accepts
no history request while ``DATAPATH_RESET`` is set.
Only a ``rst_n`` pulse in ``scan_mode`` with ``clk`` stopped keeps their old values, which the third
attempt tried at five points of a dump's sequence.
The ``word_valid`` left high starts a statistics update that the restart at the first unpark
discards, and the read that ``hist_pending`` issues reaches no register that the specification
defines after a reset in ``scan_mode``.
``formal/word_valid.ys`` (7 s) and ``formal/hist_pending.ys`` (46 s) prove lane 2 equal to the RTL
with the reset of each register removed as the command's mutant removes it, when every reset spans
a lane edge with no history request; ``formal/drive.sby`` proves that on the core, and a structural
check there shows that the lock statistics take ``word_valid`` only into registers on the lanes'
reset (fault cases ``word_valid_reset_fault.ys`` and ``hist_pending_request_fault.ys``).

The rules on the lanes' inputs that these proofs assume (samples at least five lane edges apart but
at a clear, the early chip's one inverted edge, no history request at a lane edge in reset, a lane
edge in every reset) are proven by ``formal/drive.sby`` on ``cahaba_clocking``, ``cahaba_nco`` and
``cahaba_regs`` as wired in the core, at ``CAHABA_LANES`` 3 and 4, with ``scan_mode`` held at 0 and
every other unit's outputs free (k-induction, base case 30 steps from reset, 3 to 4 s each).
With ``scan_mode`` held at 1 the reset rule fails (``drive_shift_fault.sby``), and a change of
``scan_mode`` while samples flow breaks the gap and early-chip rules (``drive_mode_fault.sby``), so
the chain of proofs closes with ``scan_mode`` low only.

The induction of each proof assumes that the two versions agree for its window of cycles, which the
datapath reset gives: the lanes stay in reset from ``rst_n`` until a frame clears
``DATAPATH_RESET``, more than 48 SPI edges later.
Each proof also runs on a bad input and must fail there (``make -f formal/formal.mk
check-formal-fault``): the scan chain tail tied high (``tests/cases/scan_out_tail_fault.ys``),
samples on consecutive lane edges (``tap_live_gap_fault.ys``) and the history data taken in every
cycle (``sram_read_scan_fault.ys``).
The eight proofs take about 3 minutes with three jobs, and the nine faults about 5.

Open and not checked
--------------------

- The bar of 26 of 30 over all modules is not met; six survivors remain, and all six stand on own
  proofs in place of the command's, with ``scan_mode`` held low.
- With the three runs in ``design.json``, ``signoff run signoff/cahaba.toml --only
  design,bench,coverage,mutants -j 4 --out build/mut_final`` gave the same figures from the design's
  own bench: bench 17 of 17 items, coverage 99.5% of lines and 99.6% of branches, mutants 24 of 30
  over all modules and 20 of 20 in control logic.
- The gate-level runs and the whole sign-off were not run with the new bench runs here; the release
  run is the first.
- The proofs cover one lane behind rules for its inputs, which ``formal/drive.sby`` proves on the
  logic that drives the lanes with every other unit's outputs free, and a stand-in for its SRAMs.
