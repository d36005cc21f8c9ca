signoff-6: make signoff of the three releases from a clean checkout
===================================================================

We ran ``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit a4815be with an empty build folder. Make rebuilt release 1.0 from the
frozen RTL, ECO 1 on its routed database (release 1.1) and release 1.2 on
release 1.0's floorplan, each with its checks, long test or clock-tree
report and views, in 17 minutes. All three DEFs came out the same byte for
byte as those of the working build (release 1.0's and 1.1's as in run
signoff-5, release 1.2's as that of run lp-1's final build).

The recipe then started the three configurations side by side. Half an hour
in, the machine ran out of memory and the kernel stopped the ``nuc_lp`` run
(a sign-off run's own process held about 10 GB; the other two ran on, for
70 and 90 minutes). Once ``nuc`` had ended, we ran ``signoff run signoff/nuc_lp.toml -j 7 --record``
by hand in the same clone, on the same build (63 minutes). The make call
itself failed for the stopped run. ``make signoff`` now runs ``nuc_eco1`` and ``nuc_lp`` side by
side and ``nuc`` after them (commit 2bc2174); it has not yet been run so from
a clean checkout.

Verdicts
--------

::

    SIGNOFF OPEN nuc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN nuc_eco1 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    SIGNOFF OPEN nuc_lp (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Each configuration's one open item is its ``tool:`` row for ``mutants`` in
``signoff/pending``, tried again here with the same result: 24 of 30 caught,
19 of 20 in control, for each of the three, and the same survivors (0, 2, 3,
11, 16 and 22) on release 1.1's and 1.2's RTL. Release 1.2 meets its power
goal (``goals``: ``power_mw`` 135.91, at most 137.0) and keeps release 1.1's
slot (``frozen``: no change to ports, pins, pin order or outline).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - nuc (release 1.0)
     - nuc_eco1 (release 1.1)
     - nuc_lp (release 1.2)
   * - power, typical, workload
     - 144.22 mW
     - 144.49 mW
     - 135.91 mW
   * - setup slack, slow corner
     - +1.163 ns
     - +0.994 ns
     - +1.143 ns
   * - hold slack
     - +0.065 ns
     - +0.067 ns
     - +0.068 ns
   * - mean ``clk`` arrival, slow / fast
     - 1.681 / 0.750 ns
     - 1.687 / 0.752 ns
     - 1.702 / 0.758 ns
   * - clock-pin slew, typical
     - 65 ps
     - 77 ps
     - 88 ps
   * - port skew, ``clk``, slow
     - 0.046 ns
     - 0.447 ns
     - 0.100 ns
   * - IR drop, VDD / VSS
     - 0.102% / 0.068%
     - 0.102% / 0.068%
     - 0.071% / 0.067%
   * - placed cells
     - 84,720
     - 86,776
     - 84,337
   * - mutants, all / control
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20

The project's own checks passed on all three layouts: the equivalence proofs
of the synthesized netlist and of the three routed netlists (exit 0 each),
fanout, scan shift through every chain, the four-state reset bench on both
RTLs, TopMetal2 spacing, the views checks (no fault), the ECO's except list
(241 names), the long tests of three full frames on both RTLs, the
clock-tree reports and the mutant proofs on both RTLs.

Unchecked
---------

The kit's extra DRC rules stay out of all three configurations (``[decks]
extra_rules = false``); run drc-ex-1 covers release 1.0 in part, and neither
later layout has had them run.
