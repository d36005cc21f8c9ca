d640-signoff-1: the derivative's first whole sign-off
=====================================================

We ran the whole sign-off of the derivative on its first routed layout, in a
clean clone of commit 4d14fd4 with an empty build folder. Make rebuilt the
derivative's patched copy, its synthesis and its layout from the committed
files (``make d640-src d640-synth d640-layout d640-floorplan-check
d640-views``, 14:56 to 14:59), and the DEF came out the same byte for byte
as that of runs d640-place-1 and d640-route-1. Then ``signoff run
signoff/nuc_640.toml -j 14`` ran alone on the machine's cores from 14:59 to
15:24. The RTL is that of the freeze (commit 7d65c26), and the bench is the
derivative's before the step for mutant 31 was added.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  placement    3 of 3 items passed, 346 s
    PASS  grid         7 of 7 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 435 s
    PASS  electrical   19 of 19 items passed, 439 s
    PASS  bench        16 of 16 items passed, 444 s
    PASS  antenna      1 of 1 items passed, 444 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  corners      12 of 12 items passed, 452 s
    PASS  crossings    5 of 5 items passed, 512 s
    PASS  exceptions   3 of 3 items passed, 587 s
    PASS  clocks       16 of 16 items passed, 587 s
    PASS  constrained  19 of 19 items passed, 587 s
    PASS  sdc          23 of 23 items passed, 587 s
    PASS  routing      6 of 6 items passed, 850 s
    PASS  coverage     3 of 3 items passed, 860 s
    PASS  macros       11 of 11 items passed, 869 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  power        4 of 4 items passed, 1205 s
    PASS  gatesim      24 of 24 items passed, 1279 s
    PASS  rtl          7 of 7 items passed, 1326 s
    PASS  lvs          11 of 11 items passed, 1374 s
    PASS  ir           2 of 2 items passed, 1394 s
    FAIL  mutants      1 of 2 items passed, 1442 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nuc_640 (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, levels, faults

Two checks failed:

* ``mutants``: 23 of 30 caught over all modules (77%, bar 85%), and 17 of 20
  in control logic (bar 70%), which passes. The survivors over all modules
  are release 1.0's six (0, 2, 3, 11, 16 and 22) and survivor 31, new in
  this draw: ``u_pix_in.fv is never reset``. No step of the bench released
  ``rst_n`` in a frame that had started while it was low, which is the only
  case in which ``fv``'s reset value shows. The control survivors are 94, 97
  and 101.
* ``record``: ``runs/signoff.csv has no row for nuc_640``. The derivative
  had no recorded figures yet.

Figures
-------

===============================  ================================================
Figure                           nuc_640
===============================  ================================================
Setup slack                      +1.281 ns (func, slow), from ``m_axis_tready``
                                 into a clock gate of ``u_out``
Hold slack                       +0.066 ns (func, fast), a chain hop inside stage 1;
                                 +0.232 ns at slow
Shift mode                       +19.269 ns setup, +0.066 ns hold
Synthesized cells                70,633 (68,845 logic, 14,996 registers)
Placed cells                     83,641 and 10 SRAMs, 1.601 mm2 of cells
Utilization                      64.6% of the core (cells and SRAMs), 63.0% at the
                                 start
Die, core                        4.707 mm2, 4.587 mm2
Power on the workload            119.16 mW (clock 18.64, registers 52.63,
                                 logic 12.79, SRAMs 35.10)
IR drop                          0.128% (1.54 mV), limit 3%
Mean clk arrival                 2.105 ns slow, 1.360 ns typical, 0.936 ns fast
Clock skew, port skew, slew      0.193 ns, 0.111 ns, 86.8 ps
Wire length                      4.04 m, 605,837 vias, no router violation
DRC, LVS                         main rules clean, LVS passes
Coverage                         99.6% of lines, 97.3% of branches
Bench                            1000 clocks per 1000 pixels, latency 2,737 clocks
                                 (4T + 113 at T = 656)
===============================  ================================================

What followed
-------------

* ``signoff/pending`` lists ``nuc_640:mutants:all`` with its figure and cause.
  The derivative's resets run now releases ``rst_n`` inside a frame that
  started while it was low. That step fails on a copy of the RTL in which
  ``fv`` is neither reset nor loaded during reset, but not on sign-off's
  mutant 31, which still loads ``fv`` during reset (run d640-signoff-2). The
  release 1.0 survivors' proofs run on the derivative's RTL with ``make
  d640-mutant-proofs``.
* ``record`` needed a run with ``--record`` and its rows committed. Run
  d640-signoff-2 wrote them.
* The kit's extra DRC rules are left out (``[decks] extra_rules = false``)
  for the reasons given in the README.
