signoff-8: nuc_133's figures recorded
=====================================

Run signoff-7 ran ``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a clean
clone, where sign-off wrote each configuration's figures into that clone's
``runs/signoff.csv``. Only the figures of ``nuc``, ``nuc_eco1`` and
``nuc_lp`` had been committed before, so ``runs/signoff.csv`` held no row
for ``nuc_133``. Without ``--record``, ``make signoff`` in a clean clone
then ends with exit 2, because the record check of ``nuc_133`` fails::

    SIGNOFF FAIL nuc_133 (not signed off): 30 passed; failed: record; open: mutants
    runs/signoff.csv has no row for nuc_133: run once with --record, and commit it

We ran ``signoff run signoff/nuc_133.toml -j 7 --record --out
build/signoff-133rec`` on release 1.3's layout in the working build, whose
DEF equals that of the clean clone of run signoff-7 byte for byte, from
13:23 to 14:22 with nothing else of sign-off beside it. A first start at
13:18 was stopped after its lock check, which failed because the locked
limits of the derivative nuc_640 had not yet been copied into the project.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 859 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=162.72 period_ns=7.5 setup_slack_ns=0.043708 hold_slack_ns=0.053874 ...
    SIGNOFF OPEN nuc_133 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Every figure equals run signoff-7's (setup +0.044 ns, hold +0.054 ns,
162.72 mW, 71,403 synthesized cells, die 6.359 mm2). Commit 1806812 adds the
17 rows of ``nuc_133`` to ``runs/signoff.csv``. A ``make signoff`` without
``--record`` from a later commit compares ``nuc_133`` with them, as it does
the other configurations.

Not run here: ``make signoff`` itself. The rows were recorded by the one
configuration's run, not by a new run of all configurations.
