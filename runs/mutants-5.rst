Mutant proofs tried again on the reinstalled sign-off
=====================================================

Run ``mutants-5`` on commit 4ad0a31's sources (the RTL of release 1.5, last changed in commit
4d1d6d8): the sign-off's mutant check of both builds, the one ``tool:`` item of ``signoff/pending``,
tried again on a new machine whose sign-off command was installed afresh and reports the same
version, 1.6d.
The design, the draw, the bench and the configuration (``patience = 5``) were not changed.

Commands::

    signoff run signoff/cahaba.toml --only mutants -j 7 --out build/retry/cahaba
    signoff run signoff/cahaba4.toml --only mutants -j 7 --out build/retry/cahaba4

Result
------

Unchanged.
Every proof's command line still carries ``prlimit --cpu=20`` (62 in ``cahaba``; 52 in ``cahaba4``,
and 9 set-aside analyses at ``--cpu=23``), every survivor's proof log is empty (0 bytes), and the
survivors are those of run ``release-1.5``::

    cahaba   OPEN  mutants  1 of 2 items passed, 259 s
             fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
             survivors 0, 5, 14, 21, 25, 27
    cahaba4  OPEN  mutants  1 of 2 items passed, 293 s
             fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
             survivors 4, 13, 21, 23, 29

Control logic stays at 20 of 20 in both.
The ``tool:`` rows stay open; the own proofs of ``make check-formal`` still stand in for them.
No other check was run.
