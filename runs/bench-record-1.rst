False-lock latency at four phases, both builds
==============================================

Run ``bench-record-1`` (commit 2bdb479, bench of commit fedb712) renewed the three-lane chip's bench
figures with ``signoff run signoff/cahaba.toml --only bench --record`` and the derivative's with the
same run of ``signoff/cahaba4.toml``.

The pin register of ``cmd_enable`` loads on one core cycle in four, so the false-lock latency at
the pin depends on the phase of ``fwd_clk`` at which the false lock is seen, and on how long the last
sample of the integration waits for slot 0.
The bench's ``false_locks`` run now learns the slot alignment from the steering strobes, stretches
ADC cycles so that each trip waits the longest for slot 0 (4 cycles), and trips one false lock at
each of the four phases.
It prints the worst as ``FIGURE false_lock_cycles``; the ``workload`` run, which printed the figure
of its single trip before, no longer prints it.

===================================  ====  ====  ====  ====  ======  =========
Phase (cycles after a rising edge    0     1     2     3     Figure  Limit
of ``fwd_clk``)
===================================  ====  ====  ====  ====  ======  =========
Three lanes                          13    12    15    14    15      20
Four lanes                           13    12    15    14    15      20
===================================  ====  ====  ====  ====  ======  =========

The three-lane figure in ``runs/signoff.csv`` moves from 14 to 15: release 1.0's run ``release-1``
took the workload's one trip, which met phase 3, one cycle of launch wait short of the worst phase.
The RTL is the same, and the specification's latency table (15 cycles to the pin register, 16 at the
pin) accounts for the worst case.
No other bench figure moved in either build; the record runs wrote the same load and idle windows.

The four-state simulator was not run on the four-lane bench.
