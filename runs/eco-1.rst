Run eco-1: ECO 1 on release 1.0's routed layout
================================================

``make eco-layout``, then ``make eco-checks``, ``make eco-mutant-proofs``
and ``make eco-views``, on commit 9245487. The start is release 1.0's
routed database, rebuilt by the flow from the frozen RTL.

.. image:: eco-1.png
   :width: 640

Red marks the cells that the ECO added for the change (logic, flops, gates,
clock, scan-enable, repair and hold buffers), blue its spare cells; green
boxes are the SRAMs. The patch sits at the east end around ``u_out``. The
cells at the west end read ``u_pix_in``'s shadow and the read data, and the
repair buffers between carry the shadow east.

What happened
-------------

The first plans were built from the synthesized netlist of release 1.0.
Synthesis of the patched RTL had restructured unrelated arithmetic, so a
structural comparison marked 5,627 endpoints; comparing functions on random
patterns brought that to 767, and judging each register with its clock
enable to 187. The layout built from that plan was not equivalent to the
RTL (499 points): one net that the plan took from the layout by its
synthesis name carries another function there, since repair had rebuilt the
logic around it. The plan now starts from the routed netlist itself.

The first complete ECO gave stage 3's ``out_sof`` 73 loads (limit 32), from
multiplexers on the waiting bounds in ``u_out``. The RTL patch was changed
so that only the first pixel's height and width tests see the waiting
bounds (26 loads), and the bench passed again.

Its sign-off then failed on five counts, each fixed in the ECO stage:

* clock slew of 500 ps and a port skew of 0.62 ns at new registers, which
  hung on a buffer placed at the gate, 200 um and more from them, and which
  the copied logic had pulled into the middle of the die. New registers now
  start at their unit's centre, and clock pins are hooked up after
  legalization, a buffer at the centre of each group of eight;
* scan-enable slew of 8.3 ns: 79 new enables on one net of a tree that
  repair leaves alone, since the enable is constant in function. The new
  enables now have a small tree of their own;
* hold misses of up to 43 ps on the extracted wires of the patch, now taken
  by a second hold round after routing;
* 211 nets without parasitics, and power and IR drop stopped: new names with
  unescaped brackets, which the DEF and the parasitics read as bus bits.
  New names now keep the database's escaped form.

Result
------

From the ECO stage's log and the extracted timing of the routed ECO
(``flow/report_timing.tcl`` on both databases):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - ECO 1
   * - placed cells (no fill)
     - 84,720
     - 86,776
   * - setup, slow corner, function
     - +1.141 ns
     - +1.051 ns
   * - hold, fast corner
     - +0.073 ns
     - +0.074 ns
   * - hold buffers
     - 979
     - 990
   * - router DRC violations
     - 0
     - 0 (498 after the first pass)
   * - antenna violations
     - 0
     - 0 (22 found after global route, repaired)

::

  eco plan: 211 changed endpoints, 79 new registers, 0 removed registers, 431 copied cells, 79 clock moves, 112 rewired gate enables, 12 new gates
  eco: 79 new flops joined the chain after u_out.u_fifo.entry\[8\]\[28\]$_DFFE_PP0P_, before u_out.u_fifo.entry\[7\]\[13\]$_DFFE_PP0P_
  eco: 241 dead cells removed
  eco: 22 clock buffers and 1 gate copies added
  eco: 2 scan enable taps and 11 scan enable buffers added
  eco: 780 spare cells in 60 groups
  worst slack max -9.95    (placement estimate, before repair)
  worst slack min -0.05
  worst slack max 0.81     (after repair)
  worst slack min 0.07
  eco: 268 nets rerouted (patch)
  eco: 1836 nets rerouted (hold)

Cells added 2,297 (431 logic, 79 scan flops, 13 gates, 22 clock and 13
scan-enable buffers, 168 repair and 11 hold buffers, 780 spares and 780
ties), removed 241, resized and moved none of release 1.0's. The rerouted
counts are nets that had wires; the second round takes the whole patch's
nets again. ``make eco-equivalence`` proved the ECO netlist equal to the
patched RTL (exit 0). Scan shift passed on all 16 chains (chain 2: 1,013
flops), fanout passed (``out_sof`` 26 loads, worst 31), as did the
four-state reset bench on the patched RTL, TopMetal2 spacing, the except
list, the views check and the mutant proofs on the patched RTL. Sign-off's
frozen, parasitics, electrical, slack and clocks checks passed on this
layout (``--only``, before run signoff-5).

Unchecked here
--------------

The whole sign-off of the ECO layout is run signoff-5.
