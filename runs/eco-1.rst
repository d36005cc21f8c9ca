Run eco-1: ECO 1 on release 1.0's routed layout
================================================

``make eco-layout``, then ``make eco-checks`` and ``make eco-views``, on
the RTL patch and scripts of the commit that records this run. The start is
release 1.0's routed database, rebuilt by the flow from the frozen RTL.

.. image:: eco-1.png
   :width: 640

Red marks the cells that the ECO added for the change (logic, flops, gates,
clock, repair and hold buffers), blue its spare cells; green boxes are the
SRAMs. The patch sits at the east end around ``u_out``. The trail of buffers
along the south SRAM row carries ``u_pix_in``'s shadow from the west end,
and the next bounds' registers sit near ``u_pix_in``.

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

The first routed trials missed hold by up to 1.1 ns at ``u_out``'s pixel
registers. New registers had been hung on the root net of an existing clock
gate, whose slew rose to 0.73 ns. New sinks now go only to leaf nets with
room, or to a new buffer beside the tree's leaf buffer, placed at that net's
driver.

The first complete ECO gave stage 3's ``out_sof`` 73 loads (limit 32), from
multiplexers on the waiting bounds in ``u_out``. The RTL patch was changed
so that only the first pixel's height and width tests see the waiting
bounds (26 loads), and the bench passed again before this run.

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
     - 87,122
   * - setup, slow corner, function
     - +1.141 ns
     - +1.141 ns
   * - hold, fast corner
     - +0.073 ns
     - +0.073 ns
   * - hold buffers
     - 979
     - 1,031
   * - router DRC violations
     - 0
     - 0 (510 after the first pass)
   * - antenna violations
     - 0
     - 0 (24 found after global route, repaired)

::

  eco plan: 211 changed endpoints, 79 new registers, 0 removed registers, 431 copied cells, 79 clock moves, 112 rewired gate enables, 12 new gates
  eco: 79 new flops joined the chain after u_out.u_fifo.entry\[6\]\[2\]$_DFFE_PP0P_, before u_out.u_fifo.entry\[6\]\[1\]$_DFFE_PP0P_
  eco: 243 dead cells removed
  eco: 780 spare cells in 60 groups
  worst slack max -10.20   (placement estimate, before repair)
  worst slack min -0.76
  worst slack max 0.30     (after repair)
  worst slack min 0.07
  eco: 2191 nets rerouted

Cells added 2,645 (424 logic, 79 scan flops, 12 gates, 3 clock buffers, 515
repair and 52 hold buffers, 780 spares and 780 ties), removed 243, resized
and moved none of release 1.0's. ``make eco-equivalence`` proved the ECO
netlist equal to the patched RTL (exit 0). Scan shift passed on all 16
chains (chain 1: 1,014 flops), fanout passed (26 loads on ``out_sof``,
worst 31), as did the four-state reset bench on the patched RTL, TopMetal2
spacing and the views check.

Unchecked here
--------------

Sign-off's own checks of the ECO layout are in run signoff-5.
