Dugite-NUC project checks
=========================

The sign-off command judges most of the design. A few targets lie outside
what it measures, and we hold the design to them with short scripts of our
own. Each one runs from make and fails when its input is missing or cannot be
read, so a check that did not run never passes. Each was seen to fail once on
a deliberately broken input, listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 32 12 26

   * - Check
     - make target
     - Measures
     - Limit
     - Seen to fail on
   * - Fanout
     - ``fanout``
     - Loads driven by each flip-flop of the iteration stages, counted through
       buffers, inverters and delay cells
     - 32 loads
     - A small netlist in which one stage register drives 33 loads
   * - Four-state reset
     - ``reset-x``, ``reset-x-netlist``
     - Control outputs during and after both resets, from unknown registers
       and memories
     - No X or Z
     - A copy of the RTL, and a copy of the synthesized netlist, in which the
       frame window flop of ``u_out`` has lost its reset
   * - Clock tree
     - ``clock-tree``
     - Insertion delay and skew per clock and corner
     - None, figures only
     - The unplaced design, a truncated DEF, an SDC without clocks and a SPEF
       for one corner only
   * - Utilization
     - none
     - Left to the floorplan check of the placed design
     - 62% to 72%
     - Not repeated here

Fanout
------

The fanout target of the requirements (Targets) allows at most 32 loads on
any register of the iteration pipeline in the routed netlist. The sign-off
command limits the fanout of each net, but it does not follow a buffer tree,
so a register that drives 130 loads through three levels of buffers passes
it. This check counts such loads.

* It reads a Verilog netlist or a DEF and takes pin directions from the kit's
  LEF files.
* It judges every flip-flop whose instance name begins with
  ``g_stage[k].u_stage.`` (or ``u_stage[k].``).
* From Q and Q_N it follows every buffer (``sg13g2_buf``), inverter
  (``sg13g2_inv``) and delay cell (``sg13g2_dlygate``) and counts each other
  cell input, SRAM pin and output port that it reaches. Both outputs count
  together. Antenna diodes and bus holders are not loads.
* It prints the ten worst registers with the buffers on their trees, and the
  worst register outside the stages without judging it.

``make fanout`` reads the synthesized netlist unless ``FANOUT_NETLIST`` names
another, so the routed netlist or the final DEF is given there for the
hand-off. A netlist of 70,000 cells takes about five seconds.

We saw it fail on a hand-made netlist with one stage register that drives 33
loads through a buffer and an inverter (gates, two SRAM address pins and an
output port), and pass on the same netlist with 32. It also failed, without
a count, on a truncated copy of the synthesized netlist, on an unknown cell,
on connections by position, on a stray character and on a netlist without
the LEF of its SRAM.

Four-state reset
----------------

The bench ``tb/reset_x_tb.sv`` instantiates ``nuc`` and runs in the
simulator's four-state mode, in which every register and SRAM word starts
unknown. The SRAMs use the kit's functional models.

* ``clk`` runs at 9.0 ns and ``pclk`` at 20 ns.
* ``rst_n`` and ``presetn`` fall from X 1 ns after the start and stay low for
  80 ns, the minimum reset length of the specification (Clocks, resets and
  test).
* The control inputs stay idle. The valids, ``pix_in_fv``, ``pix_in_lv``,
  ``apb_psel``, ``apb_penable``, ``scan_en`` and ``test_mode`` are low and
  ``m_axis_tready`` is high. The data inputs stay unknown, so that an idle bus
  cannot reach a control output unseen.
* From the second ``pclk`` edge inside the reset until 600 clocks after the
  release, every falling edge of its own clock checks ``s_axis_tready``,
  ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``pix_out_fv``,
  ``pix_out_lv``, ``apb_pready`` and ``apb_pslverr``.
* ``m_axis_tdata``, ``pix_out_data`` and ``apb_prdata`` may be unknown only
  while ``m_axis_tvalid``, ``pix_out_lv`` and ``apb_pready`` are low. The
  ``scan_out`` bits are not checked, since they carry data only in shift.

The run passes when the simulator exits without error and prints
``RESET X PASS``. ``make reset-x`` runs the RTL and ``make reset-x-netlist``
the synthesized netlist (or ``RESET_X_NETLIST``) with the kit's cell models
and no cell timing.

We removed the reset of the frame window flop (``open``) of ``u_out`` in a
copy of the RTL, and tied the reset pin of the same flop high in a copy of the
synthesized netlist. Both runs failed with ``pix_out_fv`` unknown in every
clock after the release.

Clock tree
----------

``scripts/check_clock_tree.tcl`` reads a placed DEF with the flow platform's
LEF, the slow and fast Liberty views and the functional SDC, and propagates
every clock. With a SPEF for each corner it uses extracted wires, and without
one it estimates them from placement. The report names which.

For each clock and corner it gives the number of sinks and the smallest,
mean and largest insertion delay, with their spread as skew, separately for
flip-flop clock pins and SRAM clock pins. It also gives how far the SRAM clock
pins lead the mean register, which the plan sets to about 0.6 ns. Each
arrival is taken midway between its early and late value. Latches and clock
gates are not sinks.

The report has no limit. The sign-off command already judges clock-pin slew
and the skew at port registers, and the SDC sets no slew limit on clock paths,
so there is no clock-path slew to measure. The figures go into the run
records. The report fails when an input is missing, the design is not placed,
the SDC defines no clock, a clock reaches no flip-flop, a SPEF is given for
only one corner, or the timer gives no arrival at a sink.

The design has no clock tree yet. We ran the report on a small placed block
of 147 flip-flops and one 1024x32 SRAM after its clock tree, with estimated
wires, and after routing, with its SPEF read for both corners. On the
design's placed DEF, before the tree, it ran in about 20 seconds, but its
figures there describe one unbuffered clock net and mean nothing. On the
synthesized design it read the SDC and then refused the unplaced DEF.

Utilization
-----------

The floorplan check (``scripts/check_floorplan.py``), which ``make place``
runs, already holds the placed design's utilization, cells and SRAMs over the
core, between 62% and 72%, and its die and rows to the floorplan, which the
floorplan script sizes at 63%. We add no script of our own.
