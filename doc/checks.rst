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
     - ``clock-tree``, ``clock-tree-routed``
     - Insertion delay and skew per clock and corner
     - None, figures only
     - The unplaced design, a truncated DEF, an SDC without clocks and a SPEF
       for one corner only
   * - Utilization
     - none
     - Left to the floorplan check of the placed design
     - 62% to 72%
     - Not repeated here
   * - TopMetal2 spacing
     - ``tm2-spacing``
     - Space between TopMetal2 lines over 5 um wide and their neighbours,
       over parallel runs of more than 50 um, on the final GDS
     - 5 um
     - Two 6 um lines 4 um apart over 60 um, a missing GDS and a layer map
       without TopMetal2
   * - Views
     - ``views``
     - The hand-off LEF, both Liberty files, the routed netlist, the DEF and
       the pin list against each other
     - Equal ports, sizes and pins; fast arcs faster than slow
     - A slow model given as the fast one, a moved and a turned pin in the
       LEF, a cut Liberty file, a moved clock pin in the plan
   * - IR drop by feed
     - ``ir-feeds``
     - Static drop under four ways of feeding the TopMetal1 pins
     - None, figures only
     - Not applicable (figures for the integration notes)
   * - ECO patch plan
     - ``eco-plan`` (in ``eco-layout``)
     - Endpoints whose function differs between the routed layout's netlist
       and the resynthesized one, and the cells to copy
     - Proved afterwards by ``eco-equivalence``
     - A plan built from the synthesized netlist, whose reused net made the
       ECO netlist differ from the RTL at 499 points (caught by the proof)
   * - ECO except list
     - ``eco-except``
     - The names under ``[frozen] except`` of configuration ``nuc_eco1``
       against the cells that the ECO removed
     - Equal lists
     - The configuration with one name changed
   * - Mutant proofs
     - ``mutant-proofs``, ``mutant-proofs-quick``
     - Equivalence of surviving mutants with the RTL, each on the smallest
       unit that holds it
     - Proved, and every control rejected
     - The control change beside each part (see below)

ECO checks
----------

Release 1.1 gets the same checks as release 1.0 on its own files, through
targets of ``eco/eco.mk`` that give the shared rules other inputs:
``eco-equivalence`` (the ECO netlist against the patched RTL, with scan and
test mode held off), ``eco-fanout``, ``eco-scan-shift`` (with the chain
lengths that the ECO stage traces from each input port to its output port),
``eco-tm2-spacing``, ``eco-reset-x`` (the patched RTL) and ``eco-views``.
The ECO notes describe the patch plan; its result is only trusted once
``eco-equivalence`` has proved the layout's netlist equal to the RTL.

Release 1.2 checks
------------------

Release 1.2 gets the same checks on its own layout through the targets of
``flow/lp_checks.mk``: ``lp-equivalence`` (the routed netlist against release
1.1's RTL, with scan and test mode held off), ``lp-fanout``,
``lp-scan-shift`` (with the chain report of its placement),
``lp-tm2-spacing``, ``lp-floorplan-check``, ``lp-views`` and
``lp-clock-tree``. Its RTL is release 1.1's, so ``eco-reset-x``,
``eco-longtest`` and ``eco-mutant-proofs`` cover it. ``lp-estimate`` gives
the power of the clock tree stage (``scripts/power_estimate.tcl`` and
``scripts/power_breakdown.py``) for trials before routing; it is an
estimate, and the routed layout's power is sign-off's.

Derivative nuc_640 checks
-------------------------

The derivative gets the same checks on its own layout through the targets of
``flow/640_checks.mk``, which pass the shared rules its 512-word SRAM views,
models and Liberty files: ``d640-equivalence`` (the synthesized netlist and
then the routed one against the derivative's RTL, the latter with scan and
test mode held off), ``d640-fanout``, ``d640-scan-shift``,
``d640-tm2-spacing``, ``d640-floorplan-check``, ``d640-views`` and
``d640-clock-tree`` (with no port window, since the derivative's slot has no
earlier arrival to keep). ``d640-reset-x``, ``d640-longtest`` and
``d640-mutant-proofs`` run on its RTL. The floorplan check takes the fixed
outline (``--outline``) and the only SRAM masters allowed (``--macros``). It
was seen to fail on a wrong outline and on a DEF with a 1024-word macro in
place of a 512-word one.

Mutant proofs
-------------

Sign-off replaces a mutant that its own short proof shows equal; the others
count as survivors. Our proofs take the survivors that no input was found to
catch and prove them equal with Yosys, ABC and SBY. Each part builds a copy
of the RTL with the mutant by exact text edits under ``build/``, and runs
beside a control change that the same proof must reject. A part that ends
undecided, or whose control is not rejected, fails the target. The SRAM
wrappers are replaced by empty boxes of the same ports, taken from the
``sram_boxes*.sv`` file that declares exactly the wrappers that the RTL under
proof holds. The run stops on an RTL whose wrappers no box file matches.

* Survivors 0, 3 and 11 (stage 3's raw of flush rows, front RAM 2 bit 31,
  bit 3 of the seed square) are proved with ABC's ``dsec`` and ``pdr`` in
  about 30 s.
* Survivor 2 (the read side's first-row flag) is proved in two steps on
  ``u_pix_in`` with the read side. First 27 facts on the RTL close by
  k-induction, then a miter of both read sides assumes them and closes by
  k-induction (SBY with Z3). The only input assumption is two pixels a line,
  from the width limit of the specification's Input timing limits. The
  miter's control needs a bounded check of depth 32 (about 4 minutes), which
  ``mutant-proofs-quick`` leaves out for CI.
* Survivor 16 (stage 1's low weights) is a chain of seven parts, each
  assuming only what an earlier part proved about the stream it receives,
  with no input limit assumed (k-induction on z3 or yices, and pdr). It
  takes about three minutes and, like the slow control of survivor 2, is
  left out of ``mutant-proofs-quick``.
* Survivor 31 (``u_pix_in.fv`` without its reset) holds only for resets of
  the length that the specification (Clocks, resets and test) requires. The
  mutant's fv loads ``port_fv`` on every clock edge, and ``port_fv`` is reset
  to 1, so one edge inside a reset restores it. A reset that contains no
  edge leaves its old value, which is what sign-off's short proof finds. The
  model of ``u_pix_in`` therefore steps finer than the clock (a step with
  ``clk`` high ends with an edge, and ``rst_n`` acts within its step), and a
  monitor excludes every assertion of ``rst_n`` with fewer than one edge, the
  weakest length that suffices. ABC's ``pdr`` proves that both fv registers
  agree while ``rst_n`` is high, and a miter of the whole unit that takes
  this fact as a constraint closes by ``scorr -c``. The part takes about
  10 s. The fact fails with no reset length assumed and on the control, in
  which ``port_fv`` loses its reset instead. The miter's control also takes
  the reset off ``armed``, which the fact does not cover.

The derivative's mutant draw leaves three survivors in control logic, which
``make d640-control-proofs`` (``tests/proofs/control_proofs_640.py``, about
twelve minutes on one thread) shows equal, each proof beside controls that it
must reject. Registers without a reset start free, and each model holds
``rst_n`` low in its first cycle.

* Survivor 94 starts ``u_front``'s column at 32. Both line memories are then
  written and read 16 words further on, modulo 512, so they hold the same
  words at other places. Two copies of ``nuc_front`` are proved to differ only
  in that address (pdr), given that the first pixel after reset starts a
  line, which a proof on the whole top shows.
* Survivor 97 writes stage 2's RAM A on odd pixels of rows that the stage
  does not store. The proof tracks one word at any address and shows that no
  pixel of a frame that has kept one even width of at most 1024 reads it
  while it differs (an inductive strengthening of nine terms, bmc3 and
  induction). That a frame of mixed widths, whose data the interface leaves
  free, carries nothing into the next frame is argued from the RTL, not
  proved.
* Survivor 101 loads ``u_out``'s ``row_open`` on every clock, which differs
  only on a line start without a real pixel. A chain of proofs along the
  pipeline shows that ``u_pix_in`` sends at most four flush rows after a real
  row and that each stage forwards one fewer, so no such line start reaches
  ``u_out``, and two copies of ``nuc_out`` are equal under that condition.

Fanout
------

The specification (Fanout) allows at most 32 loads on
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
pins lead the mean register, which the design review (R6) sets to about 0.6 ns. Each
arrival is taken midway between its early and late value. Latches and clock
gates are not sinks.

The report also gives the mean at the port registers: the flip-flops that
take data from the pixel, stream or register-bus ports, or give data to them,
through logic alone. Port budgets count from the clock's arrival, so a new
tree must keep this mean. The report fails when it finds no such register;
that refusal has not yet been seen on a broken input.

The report has no limit of its own. The sign-off command already judges
clock-pin slew and the skew at port registers, and the SDC sets no slew limit
on clock paths, so there is no clock-path slew to measure. The figures go into
the run records. The report fails when an input is missing, the design is not
placed, the SDC defines no clock, a clock reaches no flip-flop, a SPEF is given
for only one corner, or the timer gives no arrival at a sink.

A release can hold the mean ``clk`` arrival at the port registers to a window
in each corner (``CLOCK_TREE_PORT_WINDOW_SLOW`` and ``_FAST``, minimum and
maximum in ns). Only ``make r133-clock-tree`` sets one, 50 ps either side of
release 1.1's port-register means from run signoff-5 (1.627 to 1.727 ns slow,
0.710 to 0.810 ns fast). On release 1.2's routed layout, whose means are 1.683 ns slow
and 0.774 ns fast (run signoff-6), a slow window of 1.600 to 1.650 ns failed
the report and release 1.3's window passed it. A malformed window and an SDC
without ``clk`` failed it too.

``make clock-tree-routed``, which ``make signoff`` runs, reads the routed
DEF with the slow and fast SPEF files that ``make views`` extracts. Before the
design had a tree we ran the report on a small placed block of 147
flip-flops and one 1024x32 SRAM, after its clock tree with estimated wires
and after routing with its SPEF read for both corners. On the unplaced
synthesized design it read the SDC and then refused the DEF.

Utilization
-----------

The floorplan check (``scripts/check_floorplan.py``), which ``make place``
runs, already holds the placed design's utilization, cells and SRAMs over the
core, between 62% and 72%, and its die and rows to the floorplan, which the
floorplan script sizes at 63%. We add no script of our own.

Long test
---------

The sign-off bench runs full-width lines on frames of a few rows, so that all
its runs fit in 40 seconds. The plan also asks for full 1280x1024 frames, which
we run as a long test outside the sign-off bench with ``make longtest``.

* ``scripts/longtest_vectors.py`` writes the reference model's data into
  ``build/longtest`` at every run: the register writes, the raw frames, the
  read beats of every frame, the expected write beats and pixel out, and the
  statistics. The data is never committed. The scene has a sloped background
  with column and pixel fixed pattern, two blocks that move between frames, a
  hot and a dark column band, a saturated patch, temporal noise and spikes.
  The first frame reads random offsets and history, with offsets at both
  limits in two column bands.
* ``tb/nuc_long_tb.sv`` resets both domains, writes the configuration over
  APB and sends three frames (``LONGTEST_FRAMES``) at the nominal line period
  of 1296 clocks with 240 lines of vertical blanking (``LONGTEST_BLANKING``,
  at least six). ``m_axis_tready`` stays high.
* The first frame reads the model's initial fields. The bench's DMA stores
  every write beat in the buffer that is not being read and makes it the read
  buffer on a commit beat, so each later frame reads what the frame before it
  wrote. Each read beat is also compared with the model's.
* In every clock, ``pix_out_lv`` and ``m_axis_tvalid`` must be high exactly
  ``L = 4*T + 113`` clocks after a pixel was sampled, and ``pix_out_fv`` from
  the first to the last pixel of each frame. Each pixel and each write beat,
  with its ``tlast`` and ``tuser``, must equal the model's, bit for bit.
* After each frame the bench reads ``STAT_COUNT``, ``STAT_SUM``,
  ``FRAME_COUNT``, ``LAST_FRAME``, ``LINE_PERIOD``, ``FRAME_SIZE`` and
  ``STATUS`` and compares them with the model's statistics and the frame's
  geometry.

The test passes when the run ends on ``LONG TEST PASS``.

.. list-table::
   :header-rows: 1

   * - Frames
     - Pixels and write beats checked
     - Commit beats
     - Latency
     - Simulated clocks
     - Run time
   * - 3 of 1280x1024, 240 blank lines
     - 3,932,160 each
     - 3
     - 5,297 clocks for every pixel and beat
     - about 4.6 million
     - 34 s of simulation, a minute with the model's data and the build

We saw it fail on two copies of the RTL. In the first, the height check of
``u_pix_in`` compared only nine bits of the row count. It took row 0 for row
1024, so every frame was aborted at its first pixel and every pixel failed.
In the second, the last stage saturated ``STAT_SUM`` at bit 31 instead of bit
32. Every pixel and beat still matched, and only ``STAT_SUM`` after the first
frame, whose sum of 2,282,285,701 exceeds 2^31, read ``ffffffff``. Sums of
that size occur only in full frames.

Scan shift
----------

The sign-off command does not trace scan chains. ``make scan-shift`` shifts a
pattern through all 16 chains of the placed netlist and compares the length
that it measures on each chain with the stitching report.

* ``scripts/scan_netlist.tcl`` writes a netlist from the DEF that
  ``SCAN_DEF`` names, by default the placement ``build/flow/3_place.def``. The
  routed design is checked with ``SCAN_DEF=build/layout/nuc.def``. The
  expected lengths come from ``build/flow/3_scan_chains.rpt`` (``SCAN_REPORT``).
* ``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high and both
  resets inactive, and runs ``clk`` and ``pclk`` together at 40 ns, the shift
  mode's period. Every chain gets its own pseudo-random sequence, for twice
  the longest chain plus 256 clocks.
* Each ``scan_out[i]`` must show ``scan_in[i]`` delayed by exactly the
  report's number of flip-flops, with no unknown bit, over every clock after
  the chain has filled. A chain that shows another chain's sequence is named
  in the failure.
* The bench runs twice on the same netlist. The first run is a four-state
  simulation with the kit's cell models and no cell timing, in which every
  flip-flop starts unknown. The second is a two-state simulation with random
  flip-flops and cell models written from the cells' Liberty view. That view
  gives the clock gate as a state table, which the conversion leaves out, so
  ``tb/sg13g2_slgcp_1.sv`` models it. The SRAMs take the kit's functional
  models in both runs.

Both runs must end on ``SCAN SHIFT PASS``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flip-flops per chain
     - Lockup latches
     - Run time
   * - placed (``3_place.def``)
     - 16, all equal to the report
     - 934 (chains 0, 2, 5, 8, 10, 13), 935 (the other ten)
     - 1, in chain 15
     - 2 s in four states, under 1 s in two states, under 2 minutes with the build
   * - routed (``build/layout/nuc.def``)
     - 16, all equal to the report
     - as placed
     - 1, in chain 15
     - 3 s in four states, under 1 s in two states, about 2 minutes with the build

The lockup latch between the ``pclk`` and the ``clk`` flip-flops of chain 15
adds no clock to its length.

The routed netlist holds 667,572 instances with the clock tree, the hold
buffers and the fill, and shifts the same as the placed one. We saw it fail on
three bad inputs. With one link of chain 3 cut in a copy of the DEF, chain 3
failed in both runs, and the four-state run reported ``scan_out[3]`` unknown
once the chain had filled. With the scan inputs of two flip-flops in the
middle of chains 1 and 2 swapped, both chains failed and each was reported to
carry the other's input. With a copy of the report that gave chain 3 one
flip-flop more, chain 3 failed on its length. A missing DEF or report stops
the target before the bench runs.

TopMetal2 spacing
-----------------

The kit's recommended rule TM2.bR asks that a TopMetal2 line wider than 5 um
keep 5 um from its neighbours where they run side by side for more than
50 um, in power straps and rings too. The sign-off decks leave the
recommended rules out, so ``scripts/check_tm2_spacing.py`` measures it on the
final GDS with KLayout.

* It takes the GDS numbers of TopMetal1 and TopMetal2 by name from the flow
  platform's layer map, and counts every purpose of TopMetal2 (wires, pins
  and fill) as metal.
* It opens the TopMetal2 region by 2.5 um to find the parts of lines wider
  than 5 um, and reports each pair of edges between such a part and any
  TopMetal2 shape that face each other closer than 5 um over a projection of
  more than 50 um.
* It fails when the GDS cannot be read, when it has more than one top cell,
  when the layer map has no TopMetal1 or TopMetal2, and when the GDS holds no
  TopMetal1 shape, which would mean that its layers were not read as
  expected.

The block draws nothing on TopMetal2, so the check reports zero shapes on the
final layout and passes, with 14,876 TopMetal1 shapes read. We saw it fail on
a drawn pair of 6 um lines 4 um apart over 60 um (two edge pairs reported),
and on a 6 um fill line 4 um from a 2 um line over 60 um. It passed, as it
should, on the same pair 5 um apart, over only 40 um, and with lines 4 um
wide. It stopped with an error on a missing GDS and on a layer map without
TopMetal2.

Views
-----

``scripts/check_views.py`` runs at the end of ``make views``. It holds the
LEF, both Liberty files, the routed netlist, the DEF, the pin list and the
floorplan to each other: the same ports with the same directions and bus
widths, the LEF size equal to the die, every pin of the LEF and of the pin
list equal to the DEF's and on its planned side and layer, every
clock-to-output arc of the fast model faster than the slow one at every
point of its table, and a setup arc on every input that reaches a register.

We saw it fail on four bad inputs. With the slow model given as the fast
one, all 3,852 table points of the clock-to-output check failed. With
``pix_in_lv`` moved by one track and ``scan_en`` turned into an output in a
copy of the LEF, the direction and the DEF rectangle checks failed. A
Liberty file cut short could not be read. A plan with ``clk`` moved by
1.92 um failed the planned-side-and-layer check. Through make, a failed check
leaves no report.

IR drop by feed
---------------

``make ir-feeds`` runs ``scripts/ir_sources.tcl`` on the routed DEF at the
typical corner with the flow's parasitics and default activity. It gives the
worst static drop when every TopMetal1 strap is held at the supply over its
whole length (as sign-off does), when each strap is fed over 3.2 um every
100 um or 200 um, as where TopMetal2 straps of the SoC cross it, and when
only the strap ends at the north and south edges are fed. The figures go
into the integration notes (Power) and run ir-1, and have no limit of their
own.
