Dugite-NUC release 1.1
======================

Release 1.1 is release 1.0's routed layout with ECO 1, which bounds the write
stream to each frame's ``EXP_WIDTH`` and ``EXP_HEIGHT`` (the specification's
Write stream section; *ECO 1: bounded write stream*). It is built from a
clean checkout of the release commit with ``make signoff``, which rebuilds
release 1.0 first and then the ECO on its routed database.

What changed from release 1.0
-----------------------------

* The write stream offers no beat beyond a frame's bounds, ends a cut row
  with ``tlast``, offers nothing after a lost start beat and never commits a
  frame with a beat left out. ``ID`` reads 0x4E55_4302. A frame that keeps
  the input timing limits is unchanged beat for beat and pixel for pixel.
* The DMA needs no guard of its own buffer (integration notes, DMA
  contract).
* The layout keeps release 1.0's outline, pins, pin order and the place of
  every one of its cells. The ECO added 79 scan flops to chain 2 and 780
  spare cells over the core, and removed 241 cells left without a load.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - make target
   * - layout, merged and filled
     - ``build/eco1/views/nuc.gds``
     - ``eco-views`` (from ``eco-layout``)
   * - LEF abstract
     - ``build/eco1/views/nuc.lef``, committed as ``views/eco1/nuc.lef``
     - ``eco-views``
   * - Liberty, slow and fast corners
     - ``build/eco1/views/nuc_slow_1p08V_125C.lib``,
       ``build/eco1/views/nuc_fast_1p32V_m40C.lib``, committed under
       ``views/eco1/``
     - ``eco-views``
   * - routed netlist, without and with physical-only cells
     - ``build/eco1/views/nuc.v``, ``build/eco1/views/nuc_physical.v``
     - ``eco-views``
   * - SPEF of each corner, SDC of each mode
     - ``build/eco1/views/``
     - ``eco-views``
   * - pin order
     - ``views/eco1/nuc_pins.csv`` (equal to release 1.0's)
     - ``eco-views``
   * - sign-off report
     - ``build/signoff/nuc_eco1/report.json``
     - ``signoff``

What was rerun
--------------

Everything that reads the changed RTL or the new layout: lint, the bench on
the patched RTL with its new write-bound cases, the mutant draw and coverage
on the patched RTL, the mutant proofs on the patched copy, synthesis of the
patched RTL, the ECO stage, the equivalence proof of the ECO netlist against
the patched RTL, fanout, scan shift through all 16 chains, the four-state
reset bench, TopMetal2 spacing, the views and their check, and the whole
sign-off of configuration ``nuc_eco1`` (run signoff-5). Release 1.0 was
rebuilt in the same run and signed off again with configuration ``nuc``.

Two checks ran after run signoff-5, on the working tree, and are now part of
``make signoff``. The ECO notes give their figures.

* The long test of three full 1280 x 1024 frames on the patched RTL and
  bench (run longtest-eco1, ``make eco-longtest``) passed in 34 s of
  simulation. It checked 3,932,160 pixels and as many write beats against
  the model, the latency of 5,297 clocks on each, three commits and the
  registers after each frame.
* The clock-tree report on the ECO layout (run clock-tree-eco1, ``make
  eco-clock-tree``) gives 1.343 to 2.367 ns of insertion delay and a skew of
  1.025 ns at the slow corner. The ECO clocked 52 registers of ``u_out`` late
  and stage 3's ``out_sol`` early, and every path through them keeps positive
  setup and hold slack at both corners.

Verdict
-------

Run signoff-5 gives both verdicts; the README and the integration notes'
Open items list what stays open. Release 1.1 opens no item that release 1.0
does not: its one open item is the same mutant figure, with the same six
survivors, as a ``tool:`` row of its own in ``signoff/pending``.

The kit's extra DRC rules are unchecked on the ECO layout. Sign-off's own
release bar leaves them out above 10,000 cells. On release 1.0 their
front-end part and their LU.c part each ran over five hours on a core of
their own without finishing (run drc-ex-1), and sign-off runs the whole
extra deck as one flat job on one core that writes its report only at the
end (run drc-ex-2), so one run would take over eleven hours by estimate,
longer than any run here is given. They are not run again.
