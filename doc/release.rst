Dugite-NUC release 1.0
======================

Release 1.0 hands the block to chip integration at K = 4. It is built from a
clean checkout of the release commit with ``make signoff`` and ``make views``.
The block is not signed off: the verdict of the release run and the items
that stand open are in the README and in *Dugite-NUC integration notes*
(Open items).

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - make target
   * - layout, merged and filled
     - ``build/views/nuc.gds``
     - ``views`` (from ``finish``)
   * - LEF abstract
     - ``build/views/nuc.lef``, committed as ``views/nuc.lef``
     - ``views``
   * - Liberty, slow corner (1.08 V, 125 C)
     - ``build/views/nuc_slow_1p08V_125C.lib``, committed under ``views/``
     - ``views``
   * - Liberty, fast corner (1.32 V, -40 C)
     - ``build/views/nuc_fast_1p32V_m40C.lib``, committed under ``views/``
     - ``views``
   * - routed netlist, without and with physical-only cells
     - ``build/views/nuc.v``, ``build/views/nuc_physical.v``
     - ``views``
   * - SPEF, slow corner with maximum RC and fast corner with minimum RC
     - ``build/views/nuc_slow_1p08V_125C.spef``,
       ``build/views/nuc_fast_1p32V_m40C.spef``
     - ``views``
   * - SDC of each mode
     - ``build/views/nuc_func.sdc``, ``build/views/nuc_shift.sdc``
     - ``views``
   * - pin order
     - ``flow/nuc.pin_order`` (input), ``views/nuc_pins.csv`` (as placed)
     - ``views``
   * - sign-off report
     - ``build/signoff/nuc/report.json``
     - ``signoff``
   * - integration notes
     - *Dugite-NUC integration notes*
     - none

Done criteria
-------------

The requirements set three: sign-off passes, the testbench measures the
latency exactly as specified, and the fanout check is clean on the routed
netlist. The bench measures ``L = 4*T + 113`` on every pixel and write beat
of every run, and the long test on three full frames. The fanout check
(``make fanout-routed``) passes on the routed DEF. Sign-off does not pass
while an item stands on the pending list, and ``signoff run --release``
applies the release bars, under which nothing may be open.

The kit's extra DRC rules are not part of sign-off's verdict: its own
release bar leaves them out above 10,000 cells. Their own run on this layout
(run drc-ex-1) found no marker in four of their six parts. The front-end part
and the LU.c part each ran over five hours on a core of their own without
finishing and are unchecked. Sign-off runs the whole extra deck as one flat
job on one core that writes its report only at the end (run drc-ex-2), so one
run would take over eleven hours by estimate, longer than any run here is
given, and they are not run again.
