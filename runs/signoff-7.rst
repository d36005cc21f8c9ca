signoff-7: make signoff of the four releases from a clean checkout
==================================================================

We ran ``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 6ea05c3 with an empty build folder, from 07:38. Make rebuilt release
1.0 from the frozen RTL, ECO 1 on its routed database (release 1.1), and
releases 1.2 and 1.3 on release 1.0's floorplan, each with its checks, long
test or clock-tree report and views, in 23 minutes. All four DEFs came out
the same byte for byte as those of the working build (release 1.0's, 1.1's
and 1.2's as in run signoff-6, release 1.3's as that of run speed-2's trial
t17).

The recipe then ran ``nuc_eco1`` beside ``nuc_lp``, and ``nuc`` beside
``nuc_133``. Eleven minutes into the first pair the kernel ran out of memory
and stopped the ``nuc_eco1`` run. Beside the two sign-off runs we had
started the extra DRC rules on release 1.3 (run drc-ex-2, 12 GB) and a trial
of ``.ci/run`` in another clone, and together they took the memory that the
two-at-a-time recipe counts on. ``nuc_lp``, ``nuc`` and ``nuc_133`` ran to
the end, and the make call ended at 09:57 with exit 2 for the stopped run.
We ran ``signoff run signoff/nuc_eco1.toml -j 7 --record`` by hand in the
same clone, on the same build, from 09:25.

It ended at 10:44 with exit 0, with release 1.1's figures of run signoff-6.

Under ``--record`` the record check does not apply, and the figures went
into the clone's ``runs/signoff.csv``. Those of ``nuc_133`` were not
committed, so a ``make signoff`` without ``--record`` from a clean clone of
commit 6ea05c3 to 21d5f23 fails ``nuc_133``'s record check (``runs/signoff.csv
has no row for nuc_133``) and exits 2, with every other check as below.
Commit 1806812 adds them, from the ``--record`` run of run signoff-8.

Verdicts
--------

::

    SIGNOFF OPEN nuc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN nuc_eco1 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    SIGNOFF OPEN nuc_lp (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    SIGNOFF OPEN nuc_133 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Each configuration's one open item is its ``tool:`` row for ``mutants`` in
``signoff/pending``: 24 of 30 caught and 19 of 20 in control, with the same
survivors (0, 2, 3, 11, 16 and 22) on release 1.1's RTL, which releases 1.2
and 1.3 share. Release 1.3 meets its goals (``goals``, 9 of 9: ``power_mw``
162.72 against at most 170.0, and the mean ``clk`` arrival 1.661 ns slow and
0.754 ns fast, within 1.637 to 1.737 and 0.702 to 0.802 ns), keeps release
1.2's slot (``frozen``: no change to ports, pins, pin order or outline) and
rebuilds its committed views (``rebuilt``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - nuc (1.0)
     - nuc_lp (1.2)
     - nuc_133 (1.3)
   * - ``clk`` period
     - 9.0 ns
     - 9.0 ns
     - 7.5 ns
   * - power, typical, workload
     - 144.22 mW
     - 135.91 mW
     - 162.72 mW
   * - setup slack, slow corner
     - +1.163 ns
     - +1.143 ns
     - +0.044 ns
   * - hold slack
     - +0.065 ns
     - +0.068 ns
     - +0.054 ns
   * - mean ``clk`` arrival, slow / fast
     - 1.681 / 0.750 ns
     - 1.702 / 0.758 ns
     - 1.661 / 0.754 ns
   * - clock-pin slew, typical
     - 65 ps
     - 88 ps
     - 86 ps
   * - port skew, ``clk``, slow
     - 0.046 ns
     - 0.100 ns
     - 0.102 ns
   * - IR drop, VDD / VSS
     - 0.102% / 0.068%
     - 0.071% / 0.067%
     - 0.073% / 0.085%
   * - placed cells
     - 84,720
     - 84,337
     - 85,644
   * - mutants, all / control
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20

Release 1.0's, 1.1's and 1.2's figures equal those of run signoff-6
(release 1.1: 144.49 mW, +0.994 ns setup, +0.067 ns hold, mean arrival
1.687 / 0.752 ns, IR drop 0.102% / 0.068%, 86,776 placed cells, 24 of 30
mutants with the same survivors). The project's
own checks passed on all four layouts in the make call: the equivalence
proofs of the synthesized netlist and of the routed netlists (exit 0 each),
fanout (release 1.3: 31 loads), scan shift through every chain, the
four-state reset bench on both RTLs, TopMetal2 spacing, the views checks,
the ECO's except list, the long tests on both RTLs, the clock-tree reports
(release 1.3's with the port registers' window: 1.699 ns slow and 0.802 ns
fast) and the mutant proofs on both RTLs.

Unchecked
---------

The kit's extra DRC rules stay out of all four configurations (``[decks]
extra_rules = false``). Run drc-ex-1 covers release 1.0 in part, and their
run on release 1.3 (run drc-ex-2) was stopped unfinished.
