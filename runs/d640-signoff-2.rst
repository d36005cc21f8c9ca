d640-signoff-2: the derivative's figures recorded
=================================================

We pulled commit 258511c into the clone of run d640-signoff-1 and ran
``signoff run signoff/nuc_640.toml -j 10 --record`` from 15:47 to 16:15,
beside a trial of CI in another clone. Make rebuilt only the bench's copy,
since the RTL and layout inputs were unchanged, and the DEF is the same byte
for byte as the working build's. The bench now holds the resets run's step
that releases ``rst_n`` inside a frame that began while it was low.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 427 s
    PASS  grid         7 of 7 items passed, 445 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  placement    3 of 3 items passed, 449 s
    PASS  crossings    5 of 5 items passed, 464 s
    PASS  bench        16 of 16 items passed, 589 s
    PASS  parasitics   3 of 3 items passed, 735 s
    PASS  electrical   19 of 19 items passed, 735 s
    PASS  slack        36 of 36 items passed, 738 s
    PASS  corners      12 of 12 items passed, 738 s
    PASS  routing      6 of 6 items passed, 843 s
    PASS  power        4 of 4 items passed, 1072 s
    PASS  macros       11 of 11 items passed, 1170 s
    PASS  coverage     3 of 3 items passed, 1209 s
    PASS  lvs          11 of 11 items passed, 1211 s
    PASS  exceptions   3 of 3 items passed, 1330 s
    PASS  constrained  19 of 19 items passed, 1330 s
    PASS  clocks       16 of 16 items passed, 1330 s
    PASS  sdc          23 of 23 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 1403 s
    PASS  ir           2 of 2 items passed, 1460 s
    PASS  rtl          7 of 7 items passed, 1521 s
    PASS  gatesim      24 of 24 items passed, 1527 s
    OPEN  mutants      1 of 2 items passed, 1693 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nuc_640 (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, levels, faults

Every figure equals run d640-signoff-1's (setup +1.281 ns, hold +0.066 ns,
119.16 mW, 70,633 synthesized cells). The run wrote the 17 figures of
``nuc_640`` into ``runs/signoff.csv``, and they are committed. ``record``
failed only because the pending row ``nuc_640:record`` had nothing left to
cover, and the row is now removed.

``mutants`` stands at 23 of 30 once more, with the same survivors. The new
step does not catch survivor 31. A copy of the RTL in which ``fv`` is
neither reset nor loaded while ``rst_n`` is low fails the step with 8 errors,
but sign-off's mutant only takes the asynchronous reset off ``fv``, which then
still loads ``port_fv`` on every clock. ``port_fv`` resets to 1, so after the
first clock edge of a reset ``fv`` holds its reset value again, and the
resets run passes with ``+signoff_mutant=31`` in sign-off's own mutant
build::

    runs/31.log: BENCH PASS

No reset of the eight clocks that the specification asks for can show this
mutant. The command's own proof of it assumes no reset length and finds a
difference in frame 12 (``proofs/spread31.log``). The item stays on
``nuc_640:mutants:all`` in ``signoff/pending`` as a ``tool:`` row.
