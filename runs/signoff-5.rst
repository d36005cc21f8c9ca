signoff-5: make signoff of both releases from a clean checkout
==============================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
ca3026d with an empty build folder. Make rebuilt release 1.0 from the frozen
RTL (synthesis, the flow to GDS, the project's checks, the long test, the
views and the clock-tree report), then ECO 1 (the patched RTL, its lint and
mutant proofs, synthesis, the ECO stage on release 1.0's routed database,
its checks and views), and then ran both configurations side by side. The
whole run took 102 minutes, of which the two sign-offs took 64. Both DEFs
came out the same byte for byte as those of the working build (release 1.0's
as in signoff-3 and signoff-4, release 1.1's as in run eco-1). The record
added release 1.1's figures to ``runs/signoff.csv``; release 1.0's rows are
unchanged.

Verdicts
--------

::

    SIGNOFF OPEN nuc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN nuc_eco1 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Each configuration's one open item is its ``tool:`` row for ``mutants`` in
``signoff/pending``:

::

    OPEN  mutants      1 of 2 items passed, 3812 s     (nuc_eco1; nuc: 3220 s)
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    PASS  frozen       6 of 6 items passed, 719 s      (nuc_eco1)
    PASS  equiv        6 of 6 items passed, 409 s      (nuc_eco1)
    PASS  goals        6 of 6 items passed, 0 s        (nuc_eco1)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - nuc (release 1.0)
     - nuc_eco1 (release 1.1)
   * - setup slack, slow corner
     - +1.163 ns
     - +0.994 ns
   * - hold slack
     - +0.065 ns
     - +0.067 ns
   * - power, typical
     - 144.22 mW
     - 144.49 mW
   * - cells synthesized (``synth_cells``)
     - 70,602
     - 70,892
   * - cell area
     - 1.6558 mm2
     - 1.6815 mm2
   * - cells added / removed / resized / moved
     - n/a
     - 2,297 / 241 / 0 / 0
   * - nets rerouted (sign-off's count)
     - n/a
     - 2,390
   * - bench latency at T = 1,296
     - 5,297 clocks
     - 5,297 clocks

The project's own checks passed on both layouts: the equivalence proofs of
the synthesized, the routed and the ECO netlist (exit 0 each), fanout, scan
shift through every chain (release 1.1's chain 2 with 1,013 flops), the
four-state reset bench, TopMetal2 spacing, the views checks (no fault), the
ECO's except list (241 names), the long test of three full frames (release
1.0) and the mutant proofs on both RTLs.

Unchecked
---------

The kit's extra DRC rules stay out of both configurations (``[decks]
extra_rules = false``), as in release 1.0; run drc-ex-1 covers release
1.0's layout only.
