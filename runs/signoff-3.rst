signoff-3: make signoff from a clean checkout, release 1.0
==========================================================

We cloned commit 3278b32 into an empty folder, with ``build/`` empty, and ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``. Make rebuilt every
step from synthesis to GDS, ran the project's own checks and the views, and
then ran the whole sign-off with ``--record``. It took 61 minutes, of which
sign-off took 50. The record it wrote to ``runs/signoff.csv`` equals the
committed one. The same build then ran ``signoff run signoff/nuc.toml
--release`` (Release run, below).

Verdict
-------

``SIGNOFF OPEN nuc (not signed off): 29 passed; open: mutants; not
applicable: frozen, levels, faults, record``

Against signoff-2, ``lock`` (with the new locked limits and their outline
goal) and ``rebuilt`` (the views under ``views/``) now pass, and ``goals``
holds the die area of 6,359,154 um2 inside its locked range. ``mutants``
stays open on the pending list:

::

    OPEN  mutants      1 of 2 items passed, 2983 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2314 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 2586 s
    PASS  rebuilt      4 of 4 items passed, 1 s

The project's scripts
---------------------

==========================  ===============================================================
Script                      Result
==========================  ===============================================================
mutant proofs               four proofs equal, four controls rejected
equivalence, synthesized    equivalent (exit 0)
equivalence, routed         equivalent (exit 0), scan held off
fanout, synthesized         pass, worst 30 loads of 32
fanout, routed DEF          pass, worst 31 loads of 32
four-state reset            pass, no unknown control output in 600 clocks
scan shift, routed          pass, 16 chains, each as long as the report (934 or 935)
TopMetal2 spacing           pass, no TopMetal2 shape, 14,876 TopMetal1 shapes read
long test                   pass, 3 frames of 1280 x 1024, L = 5,297 for every pixel
views                       pass, 0 faults
clock tree                  clk 0.22 ns skew slow, 0.09 ns fast; SRAM lead 0.614 ns slow
==========================  ===============================================================

Figures
-------

Every figure equals signoff-2, since the flow rebuilt the same layout (the
DEF is the same line for line, and the GDS the same shape for shape).

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup slack                 +1.163 ns (func, slow), +19.33 ns (shift)
Hold slack                  +0.065 ns (func, fast)
Power, typical corner       144.2 mW on the bench's workload
Static IR drop              0.10% VDD (1.22 mV)
Placed cells                84,720 and 10 SRAMs
Die, core                   6.359 mm2, 6.220 mm2
Wire length, vias           4.43 m, 623,605
Coverage                    99.6% of lines, 97.0% of branches
Mutants                     24 of 30 all, 19 of 20 control
==========================  ==========================================

Release run
-----------

``signoff run signoff/nuc.toml --release -j 6`` on the same build, with its
own output folder, printed:

::

    SIGNOFF FAIL nuc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Under the release bars an open item fails, so the pending ``mutants`` item
fails the run (24 of 30, bar 26). Every other check passed, ``record`` among
them, and ``drc`` left the extra rules out, as a release of over 10,000
cells does. The run took 54 minutes.

Hold
----

The flow repairs hold to a margin of 0.1 ns (``HOLD_SLACK_MARGIN``) at the
fast corner with estimated wires, and sign-off reads +0.065 ns on extracted
wires. The worst path is a scan hop. The flow runs at a fixed thread count
and rebuilt the layout exactly, so every rebuild gives the same +0.065 ns;
we kept the margin.

Not checked
-----------

The kit's extra DRC rules, which a release of this size leaves out (run
drc-extra-1 records their separate run), the inside of the SRAM macros, which
are the kit's black boxes, and glitch power.
