signoff-4: make signoff after the mutant proofs
===============================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` on commit b363b2a, in the
working build, after the changes of run mutants-2 (the bench's limits run
with frames of other widths, the proofs for survivors 2 and 16, the ``tool:``
row for ``mutants``). The design inputs are those of release 1.0. Make reran
synthesis and the flow to GDS, the project's own checks, the views and the
whole sign-off, in 68 minutes, of which sign-off took 50. The DEF came out the
same byte for byte as signoff-3's, and the record written to
``runs/signoff.csv`` equals the committed one.

Verdict
-------

``SIGNOFF OPEN nuc (not signed off): 29 passed; open: mutants; not
applicable: frozen, levels, faults, record``

::

    PASS  bench        16 of 16 items passed, 788 s
    PASS  gatesim      24 of 24 items passed, 2675 s
    OPEN  mutants      1 of 2 items passed, 3015 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent); ...
            [open: tool: 24 of 30 caught (80%, bar 85%; runs mutants-1 and mutants-2), ...]

``gatesim`` ran every bench run, the longer limits run included, on the
synthesized and the final netlist from three random starts and from all
ones.

The project's scripts
---------------------

==========================  ===============================================================
Script                      Result
==========================  ===============================================================
mutant proofs               all parts as expected: survivors 0, 2, 3, 11 and 16 equal,
                            every control rejected (6.5 minutes)
equivalence, synthesized    equivalent (exit 0)
equivalence, routed         equivalent (exit 0), scan held off
fanout, synthesized         pass, worst 30 loads of 32
fanout, routed DEF          pass, worst 31 loads of 32
four-state reset            pass, no unknown control output in 600 clocks
scan shift, routed          pass, 16 chains
TopMetal2 spacing           pass
long test                   pass, 3 frames of 1280 x 1024, L = 5,297 for every pixel
views                       pass, 0 faults; the committed views equal the rebuilt ones
==========================  ===============================================================

Figures
-------

Every figure equals signoff-3: setup +1.163 ns, hold +0.065 ns, 144.2 mW,
84,720 placed cells, die 6,359,154 um2, coverage 99.6% of lines. Mutants: 24
of 30 over all modules and 19 of 20 in control, as in run mutants-2.

Not run: the release run (``--release``) on this build, which fails on an
open item by its rules, and the kit's extra DRC rules.
