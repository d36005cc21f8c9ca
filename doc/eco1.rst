ECO 1: bounded write stream
===========================

ECO 1 makes the write stream keep every frame within the ``EXP_WIDTH`` and
``EXP_HEIGHT`` that the frame's geometry check used, as the specification's
Write stream section defines it. A DMA then needs no guard of its own buffer.
The change is made on release 1.0's routed layout, and the result is
release 1.1. Release 1.0's RTL, bench and flow scripts are not touched, so
``make`` still rebuilds release 1.0 exactly.

Change
------

The RTL and bench changes are patches (``eco/rtl.patch``, ``eco/tb.patch``)
that make applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/src``.
Configuration ``nuc_eco1`` names that copy.

* ``u_pix_in`` gives its shadow of ``EXP_WIDTH`` (less one) and
  ``EXP_HEIGHT`` to ``u_out``. Its logic is unchanged.
* ``u_out`` takes the shadow into ``next_width_last`` and ``next_height``
  in the clock after each frame start (``pix_sof``) and counts in
  ``waiting`` the frames whose bounds it holds and whose first pixel has not
  reached it. At a frame's first pixel it loads ``width_last`` and
  ``height``, and offers a beat only for ``x < W_b`` in a row below
  ``H_b``, which ``rows`` (cleared at each frame's last pixel) and
  ``row_open`` decide. ``frame_open`` closes the frame after a lost start
  beat, ``cut`` withholds the commit after a beat left out, and the beat of
  ``x = W_b - 1`` carries ``tlast``. The push into the write FIFO, the
  overflow event and the commit take the new beat condition.
* Stage 3's ``out_sol``, which release 1.0's synthesis dropped for want of a
  reader, is read again by ``u_out``.
* ``ID`` reads 0x4E55_4302.

Row 0 and ``x = 0`` lie within any bounds, so at a frame's first pixel only
a height of zero and a width of one need the waiting bounds. The rest of the
frame compares with the bounds taken at its first pixel. A first draft took
the waiting bounds through a multiplexer on every bit, which gave stage 3's
``out_sof`` 73 loads on the routed netlist against the limit of 32; the
present form leaves it 26 (``make eco-fanout``).

ECO stage
---------

``make eco-layout`` runs it on a copy of release 1.0's routed database
(``build/flow/6_final.odb``).

1. Synthesis of the patched RTL with release 1.0's script and constraints.
2. ``scripts/eco_patch.py`` compares the new netlist with the routed
   layout's own netlist, endpoint by endpoint: each register input, macro
   input and output port, traced through buffers to registers, macros,
   ports and constants. A register is judged by the value it takes at a
   clock edge, its data together with its clock gate's enable, so a change
   that synthesis moved between a data multiplexer and a clock gate is
   seen. Functions are compared on 16,384 random patterns and, where those
   cannot tell two functions apart, on every pattern of up to 20 inputs.
   The routed netlist is the reference because repair restructured logic
   under synthesis net names: with the synthesized netlist as reference, a
   reused net made the ECO netlist differ from the RTL at 499 points.
3. The plan copies the changed cones and takes every signal that the layout
   already carries from the layout, at the buffered copy nearest to its new
   load. A register whose clock enable changed keeps its clock gate when all
   of that gate's registers change together (112 gates are rewired), else it
   goes to a gate of the layout with the same enable or to a new gate (12).
   New gates take their test enable from the nearest gate of the layout.
   New names keep the database's escaped form, with a backslash before each
   bracket, so the DEF and the parasitics name them alike.
4. New flops are scan flops, stitched into chain 2 after
   ``u_out.u_fifo.entry[8][28]``, nearest first.
5. Cells of release 1.0 that lost every load are removed, repeatedly (241).
6. With the fill cells out and every start cell locked, new registers start
   at the centre of their unit's registers, the copied logic settles between
   them and the signals it reads, and the legalizer gives each a free site.
7. Clocks are hooked up once the cells have legal places. Each group of up
   to eight clock pins gets a buffer of its own at its centre, beside the
   tree's leaf buffers on the net that feeds the nearest of them, so it sits
   as deep in the tree as the registers around it and no wire of the tree
   grows long. A new gate, and the one copy of a layout gate that registers
   far from its tree needed, stands at its registers' centre, drives such
   buffers and takes its own clock from a leaf net with room nearby (22
   clock buffers). The scan enables of the new flops get a small tree of
   their own (2 taps and 11 buffers), since repair leaves the constant scan
   enable alone and its nets already drive eight loads each.
8. The spare cells (below) are placed.
9. Repair: start cells and untouched nets are held, so only the patch is
   buffered and sized. Slew, capacitance and fanout, then setup with a
   margin of 0.1 ns and hold with 0.1 ns, both modes and corners loaded.
10. Nets whose pins changed lose their wires, the global router routes them
    incrementally, the detailed router repairs the rest and antennas are
    repaired. A second hold round then runs on the extracted wires with a
    margin of 0.05 ns, and its buffers are routed the same way.
11. The rows are filled again and the chains are traced into the report that
    the scan shift test reads. The flow's finishing steps write the
    database, the DEF and the GDS.

The router did each step itself, its ECO use included, so no open tool
stands in for any step.

Figures
-------

From run eco-1.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - changed endpoints
     - 211
   * - new registers (scan flops)
     - 79
   * - copied logic cells
     - 431
   * - clock gates rewired / new / copied
     - 112 / 12 / 1
   * - clock buffers, scan-enable buffers
     - 22, 13
   * - repair and hold buffers
     - 168 and 11
   * - spare cells and their ties
     - 780 and 780
   * - cells added / removed / resized / moved
     - 2,297 / 241 / 0 / 0

Spare cells
-----------

The patch needed mostly small inverting gates (inv, a22oi, nand2, nor2,
a21oi, o21ai), a few multiplexing and compare cells, buffers for long nets
and scan flops. A group of 13 spares follows that mix: two each of
``nand2_1``, ``nor2_1`` and ``inv_1``, one each of ``a21oi_1``,
``o21ai_1``, ``a22oi_1``, ``xnor2_1``, ``mux2_1`` and ``buf_4``, and one
``sdfrbpq_1``. The groups stand on a grid of 20 columns and 3 rows over the
core, about 250 um by 410 um, so every unit region holds groups in
proportion to its area, and no cell is more than about 330 um from a group.
Sixty groups give 780 spares,
about 1.5 times the 523 cells of logic, flops and gates that this patch
needed. Each spare's inputs take a tie-low cell of its own and its outputs
stay open. The logic spares and the ties are held from repair and removal;
the spare flops are left free, since a held flop stops the clock tree
builder.

Cells added, the estimate
-------------------------

Configuration ``nuc_eco1`` allows at most 2,700 added cells: the patch
(about 560 cells of logic, flops, gates and the buffers of their clocks and
scan enables), at most one repair or hold buffer for each of them (560), and
the 1,560 spares and ties. Run eco-1 added 2,297, and moved none of release
1.0's cells (``cells_moved`` at most 0).

Excepted names
--------------

``[frozen]`` keeps ports, pins, pin order, outline and the place of every
start cell. Its ``except`` list holds the 241 cells of release 1.0 that the
patch left without a load, so that the placement item counts their removal.
Each is a gate or buffer of the old cones of ``u_out`` (the FIFO enables,
the overflow and commit logic, and bits 0 and 1 of the read data), and the
reason for each is the same: swept as dead logic. The list in the
configuration is the difference of the two DEFs, which ``make eco-except``
writes to ``build/eco1/removed.txt`` and holds the configuration to.

Checks
------

* ``make eco-equivalence``: the ECO netlist against the patched RTL, with
  scan held off (proved, exit 0).
* ``make eco-scan-shift``: every chain of the ECO layout shifts its pattern
  through; chain 2 now has 1,013 flops.
* ``make eco-except``: the configuration's except list against the removed
  cells.
* ``make eco-mutant-proofs``: the mutant proofs on the patched RTL.
* ``make eco-fanout``, ``make eco-tm2-spacing``, ``make eco-reset-x``, and
  the views check of ``make eco-views``.
* ``make eco-longtest``: release 1.0's long test of three full frames on the
  patched RTL and bench (below).
* ``make eco-clock-tree``: the clock-tree report on the ECO layout with the
  parasitics of its views (below). It has no limit of its own.
* Configuration ``nuc_eco1`` in ``make signoff``, with its own bench,
  mutant draw and coverage on the patched RTL.

Long test on the patched RTL
----------------------------

We ran the long test of release 1.0 on the patched RTL and bench of
``build/eco1/src`` with ``make eco-longtest`` on the working tree (run
longtest-eco1). It writes the model's vectors and builds the bench in
``build/eco1/longtest``. The bench opens its vectors at the fixed path
``build/longtest/``, so it runs in ``build/eco1/longtest/run``, where that
path leads back to the ECO's own folder. The vectors are the same as release
1.0's, and ``EXP_WIDTH`` and ``EXP_HEIGHT`` are set to the frame, so the
write bounds of ECO 1 take no beat away.

The test passed in 34 s of simulation, about one minute with the vectors
and the build.

.. list-table::
   :header-rows: 1

   * - checked
     - result
   * - frames
     - 3 of 1280 x 1024 at T = 1,296 clocks, 240 blank lines, each reading
       the offsets that the frame before committed
   * - pixel out and write beats against the model
     - 3,932,160 of each, no error
   * - latency of every pixel and beat
     - 5,297 = 4 x 1,296 + 113 clocks
   * - commit beats
     - 3
   * - registers after each frame
     - ``STAT_COUNT``, ``STAT_SUM``, ``FRAME_COUNT``, ``LAST_FRAME``,
       ``LINE_PERIOD``, ``FRAME_SIZE`` and ``STATUS`` as the model gives

::

    long test: 3 frames of 1280 x 1024, T = 1296, 240 blank lines, L = 5297 clocks
    checked 3 frames: 3932160 pixels, 3932160 write beats, 3 commits, latency 5297 = 4*1296 + 113 for every pixel and beat
    LONG TEST PASS

Its frames lie within the bounds, so it does not reach the cut rows and
frames, which the bench cases of configuration ``nuc_eco1`` cover.

Clock arrivals of the ECO registers
-----------------------------------

Sign-off's ``clock_skew_ns`` is 1.025 ns for release 1.1 against 0.219 ns
for release 1.0 (run signoff-5). The project's clock-tree report on the ECO
layout (``make eco-clock-tree`` on the working tree, run clock-tree-eco1)
gives, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.0 (signoff-3)
     - release 1.1 (clock-tree-eco1)
   * - ``clk`` slow, registers
     - 14,883, 1.620 to 1.839 ns, skew 0.219 ns
     - 14,962, 1.343 to 2.367 ns (mean 1.687), skew 1.025 ns
   * - ``clk`` fast, registers
     - 14,883, 0.713 to 0.806 ns, skew 0.093 ns
     - 14,962, 0.607 to 1.023 ns (mean 0.752), skew 0.415 ns

The SRAM clock pins (0.869 to 1.200 ns at the slow corner) and ``pclk`` keep
release 1.0's figures within 1 ps.

Release 1.0's tree clocks its gates from the leaf buffers (``sg13g2_buf_8``,
such as ``clkbuf_leaf_308_clk``), and each gate drives its registers through
one buffer. Ungated registers get two buffers in place of the gate and its
buffer, such as ``clkbuf_8_56__f_clk`` and ``clkbuf_leaf_687_clk`` (both
``sg13g2_buf_4``), which clock the FIFO flags
``u_out.u_fifo.occupied[10:8]``. ``flow/eco/clock.tcl`` connects a new
gate's clock pin to the net with the nearest driver, within 100 um, among
the nets that drive a pin named ``CLK`` and have fewer than eight loads.
When there is none, it hangs a buffer of its own beside the nearest leaf
buffer with room. A net that clocks registers counts the same as one that
clocks gates. Near the new registers of ``u_out`` the nets with room were
those of the ungated branch, so nine of the twelve new gates took their
clock two buffer levels below the gates of the tree. Their registers have
twelve cells between the clock port and their clock pin against ten for the
tree's gated registers.

.. list-table::
   :header-rows: 1

   * - registers
     - clock path below the leaf buffer ``clkbuf_leaf_308_clk``
     - slow
     - fast
   * - 29: ``height[9:5]``, ``next_height``, ``next_width_last``
     - ``clkbuf_8_56__f_clk``, ``clkbuf_leaf_687_clk``, five new gates
       (``eco1_clockgate__2``, ``__2045`` to ``__2048``), one ``buf_4`` each
     - 2.238 to 2.367 ns
     - 0.981 to 1.023 ns
   * - 20: ``width_last[11:3]``, ``frame_open``, ``rows[11:6]``,
       ``waiting``
     - ``clkbuf_8_56__f_clk``, a ``buf_4`` of the ECO for each gate
       (``eco1_clkbuf_11``, ``14``, ``18``, ``20``), four new gates
       (``eco1_clockgate__4``, ``__5``, ``__2279``, ``__2281``), one
       ``buf_4`` each
     - 2.117 to 2.183 ns
     - 0.933 to 0.955 ns
   * - 3: ``u_fifo.occupied[10:8]``
     - ``clkbuf_8_56__f_clk``, ``clkbuf_leaf_687_clk``, whose net went from
       3 to 8 loads with the five gates above
     - 1.876 ns (1.709 ns in release 1.0)
     - 0.832 ns (0.764 ns)

The other new gates (``eco1_clockgate__1``, ``__3``, ``__2280``) and the
gate copy hang on nets that feed gates of the tree, and their registers
arrive at 1.67 to 1.83 ns at the slow corner, within the tree's range.

Stage 3's ``out_sol`` has no gate. Its buffer (``eco1_clkbuf_21``,
``sg13g2_buf_8``, one load) hangs beside the leaf buffers on the output of
``clkbuf_6_43__f_clk``, so its clock pin sits where the tree's gates take
their clock. It arrives at 1.343 ns at the slow corner and 0.607 ns at the
fast one. The tree puts its ungated registers two buffers lower, and the
other stages' ``out_sol`` arrive at 1.62 to 1.70 ns.

We timed the paths through these registers with openroad on
``build/eco1/layout/nuc.def``, the two SPEF files of ``build/eco1/views``
and ``constraints/nuc_func.sdc`` read after the parasitics with the tree
marked as built, so that the port budgets count from the mean arrival as in
sign-off (run clock-tree-eco1, ``report_checks`` and
``find_timing_paths`` with ``-to`` and ``-from`` each group, functional mode
only). The same session gives sign-off's worst figures of run signoff-5,
setup +0.994 ns at the slow corner and hold +0.067 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - into the 52 late registers
     - +1.768 ns
     - +3.073 ns
     - +0.309 ns
     - +0.097 ns
   * - out of the 52 late registers
     - +2.496 ns
     - +6.414 ns
     - +0.438 ns
     - +0.151 ns
   * - into ``u_fifo.occupied[10:8]``
     - +2.018 ns
     - +3.126 ns
     - +0.309 ns
     - +0.097 ns
   * - into ``u_fifo.occupied[10:8]``, release 1.0
     - +1.879 ns
     - +3.073 ns
     - +0.443 ns
     - +0.153 ns
   * - into stage 3's ``out_sol``
     - +6.639 ns
     - +7.877 ns
     - +1.079 ns
     - +0.381 ns
   * - out of stage 3's ``out_sol``
     - +2.632 ns
     - +6.501 ns
     - +0.545 ns
     - +0.166 ns

The worst setup path into the late registers runs from ``m_axis_tready`` to
``u_out.frame_open``, and the worst out of them from ``u_out.waiting[0]`` to
the enable of a FIFO clock gate. The late capture clock costs hold margin.
The worst hold paths run from ``u_out.u_fifo.entry[9][28]`` into the scan
data input of ``u_out.u_fifo.occupied[10]`` (0.097 ns at the fast corner,
against 0.153 ns into the same flags in release 1.0) and from
``u_out.next_height[8]`` into ``u_out.height[8]`` (0.151 ns). Two sign-off
items of run signoff-5 rest on these registers as well. The block's worst
removal slack is 0.327 ns at the fast corner, on ``u_out.height[8]``. The
port-register skew is 0.447 ns against the limit of 0.5 ns at the slow
corner, on ``u_out.frame_open`` (0.046 ns in release 1.0). Every path keeps
positive slack, so release 1.1 stays as released.

Open items
----------

* The ECO stage's clock hookup must take a new gate's clock from a point of
  the tree that keeps its registers at the tree's arrival before the stage
  serves another ECO. In this tree that is a net that feeds the tree's own
  clock gates, and for an ungated register a net at the depth of the tree's
  ungated registers. Release 1.1 keeps its hookup and its skew of 1.025 ns.
