Mutant proofs with a longer time-out
====================================

Runs ``mutants-2-trial`` and ``mutants-2`` on commit e82450c's sources: the sign-off's mutant check of
both builds with the top-level setting ``patience``, which the sign-off's manual gives as a
multiplier of every tool's time-out for a large design.
The design, the draw and the bench were not changed.

Every survivor of both builds reached the sign-off's sequential proof, whose command line carries a
CPU limit of 20 s, and each such log is empty: the proof was stopped before its first line of output.
The set-aside analysis that follows it (the rules for SRAM pins and a clock gate's test pin) runs
under 19 s at three lanes and 22 s at four.
For survivors 21 and 22 (four lanes) it was still adding frames at 15 to 17 s, and the quick
one-cycle proofs of the caught mutants end within 0.04 s.
The logs give no sign of how much longer a proof would need, so ``patience = 15`` (5 minutes a
proof) was tried first and ``patience = 5`` (100 s a proof, five times the stated limit) was set in ``signoff/cahaba.toml`` and ``signoff/cahaba4.toml``.
Had it taken effect, 5 would have added about 6 minutes per build to CI at 8 cores, for the 37 to 45
proofs that each draw starts.

Commands::

    signoff run build/pat/cahaba4-p15.toml --only mutants -j 4 --out build/signoff/pat4-15
    signoff run build/pat/cahaba-p15.toml --only mutants -j 4 --out build/signoff/pat3-15
    signoff run signoff/cahaba4.toml --only mutants -j 4 --out build/signoff/pat4-5
    signoff run signoff/cahaba.toml --only mutants -j 4 --out build/signoff/pat3-5

(the two ``-p15`` files are copies of the build's configuration with ``patience = 15`` added, kept in
the build folder only).

Result
------

The limit did not move.
With ``patience`` at 5 and at 15 every proof's command line still reads ``prlimit --cpu=20`` and
every set-aside analysis ``--cpu=19`` or ``--cpu=22``, as in the runs without it, and the logs end in
the same places::

    pat4-5  proofs/proof4.log.cmd:  prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof4.blif; ... dprove ...'
    pat4-5  proofs/proof4.log:      (empty)
    pat4-5  mutants                 OPEN  1 of 2 items passed, 663 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    pat3-5  mutants                 OPEN  1 of 2 items passed, 565 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

===========  ========  ===============  ==========================================================
Build, no.   Limit     Proof            Set-aside analysis (last line of its log)
===========  ========  ===============  ==========================================================
3 lanes, 0   20 s      empty, stopped   frame 7 at 13.8 s, stopped at 19 s
3 lanes, 5   20 s      empty, stopped   miter asserted in frame 26 (6.1 s)
3 lanes, 13  20 s      empty, stopped   miter asserted in frame 0 (0.01 s)
3 lanes, 21  20 s      empty, stopped   frame 9 at 14.8 s, stopped at 19 s
3 lanes, 25  20 s      empty, stopped   frame 9 at 10.8 s, stopped at 19 s
3 lanes, 27  20 s      empty, stopped   frame 47 at 16.5 s, stopped at 19 s
4 lanes, 4   20 s      empty, stopped   miter asserted in frame 16 (3.9 s)
4 lanes, 13  20 s      empty, stopped   miter asserted in frame 0 (0.01 s)
4 lanes, 21  20 s      empty, stopped   frame 8 at 15.4 s, stopped at 22 s
4 lanes, 22  20 s      empty, stopped   frame 8 at 15.4 s, stopped at 22 s
4 lanes, 28  20 s      empty, stopped   frame 9 at 15.2 s, stopped at 22 s
===========  ========  ===============  ==========================================================

The limit is the same at ``patience`` 1, 5 and 15, so no proof decided anything new and the counts
stand at 24 of 30 (three lanes) and 25 of 30 (four lanes) over all modules, 20 of 20 in control
logic in both.
The set-aside analysis ends as before.
For 5 (4 at four lanes) and 13 its miter is asserted, so neither is set aside, and for the others it
stops at its limit.
Neither survivor 13 (pin A of the ``scan_out[1]`` gate) nor 21 (the prompt memory's ``A_REN`` during
writes) was settled by the proof or by the clock-gate test-pin rule.
Since the longer proof never ran, it showed no survivor to change an output, and no new test was
called for.

What stands in
--------------

``patience`` stays at 5 in both configurations, for the day the proofs' limit follows it.
Both ``mutants`` rows in ``signoff/pending`` keep their survivors and now say that the setting does
not reach the proofs' CPU limit, as a ``tool:`` item.
The project's own proofs of every survivor (``make check-formal``, with their fault cases) stand in,
as before.
Not run: the sign-off's proofs with a longer limit by any other means, since the command's checks
are not wrapped or run outside it.

Again on the sign-off's version 1.6d
------------------------------------

Run ``mutants-3`` repeated both builds' mutant check on commit ab78b98's sources with the sign-off's
version 1.6d, on a new machine, three workers each, ``patience = 5`` as committed::

    signoff run signoff/cahaba.toml --only mutants -j 3 --out build/mut3/cahaba
    signoff run signoff/cahaba4.toml --only mutants -j 3 --out build/mut3/cahaba4

The limit still did not move.
Of the proofs' command lines, 52 of 52 in each build carry ``prlimit --cpu=20``, and the set-aside
analyses carry ``--cpu=19`` (10 at three lanes) and ``--cpu=22`` (9 at four lanes), as before::

    cahaba   mutants  OPEN  1 of 2 items passed, 886 s
             fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    cahaba4  mutants  OPEN  1 of 2 items passed, 969 s
             fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors are the same mutants with the same numbers (0, 5, 13, 21, 25 and 27 at three lanes;
4, 13, 21, 22 and 28 at four), so the table above stands, and both ``mutants`` rows in
``signoff/pending`` keep their ``tool:`` item.
