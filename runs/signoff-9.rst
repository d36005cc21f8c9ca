signoff-9: make signoff of all five configurations from a clean checkout
========================================================================

We ran ``make signoff`` in a clean clone of commit dd63950 with an empty
build folder, on a machine that held no earlier build, from 00:46 to 06:17.
Make rebuilt every result from the committed files: the model tests, the ROM,
lint, the mutant and control proofs, release 1.0 from its RTL, ECO 1 on
release 1.0's routed database, releases 1.2 and 1.3 on release 1.0's
floorplan and the derivative nuc_640 on its own, each with its project
checks, long test or clock-tree report and views (2 h 4 min, most of it in
the proofs). The recipe then ran ``nuc_eco1`` beside ``nuc_lp`` (02:50 to
04:15), ``nuc`` beside ``nuc_133`` (04:15 to 05:30) and ``nuc_640`` alone on
14 cores (05:30 to 06:17), and the make call exited 0. It is the first run of all
five configurations, and of the recipe in three rounds, from a clean
checkout.

Verdicts
--------

::

    SIGNOFF OPEN nuc (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults
    SIGNOFF OPEN nuc_eco1 (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
    SIGNOFF OPEN nuc_lp (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
    SIGNOFF OPEN nuc_133 (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
    SIGNOFF OPEN nuc_640 (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults

The clone lies outside the project's own folder, so the lock check had no
locked copy to compare with and did not apply. The record check passed for
every configuration that has rows: each committed figure of
``runs/signoff.csv`` came out again. The rebuilt checks, which hold the
committed views to the ones rebuilt here, passed.

Each configuration's one open item is its ``tool:`` row for ``mutants`` in
``signoff/pending``, tried again with sign-off 1.6d: the same draws and the
same survivors as before (24 of 30 and 19 of 20 in control for the four
releases, 23 of 30 and 17 of 20 for nuc_640).

Figures
-------

Every figure equals the one committed, to the digits of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - nuc
     - nuc_eco1
     - nuc_lp
     - nuc_133
     - nuc_640
   * - setup slack, slow corner
     - +1.163 ns
     - +0.994 ns
     - +1.143 ns
     - +0.044 ns
     - +1.281 ns
   * - hold slack
     - +0.065 ns
     - +0.067 ns
     - +0.068 ns
     - +0.054 ns
     - +0.066 ns
   * - power, typical, workload
     - 144.22 mW
     - 144.49 mW
     - 135.91 mW
     - 162.72 mW
     - 119.16 mW
   * - placed cells
     - 84,720
     - 86,776
     - 84,337
     - 85,644
     - 83,641
   * - mutants, all / control
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
     - 23 of 30 / 17 of 20

Unchecked
---------

The kit's extra DRC rules stay out of every configuration (``[decks]
extra_rules = false``), for the reasons given in the release records.
