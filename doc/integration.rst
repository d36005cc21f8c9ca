Dugite-NUC integration notes
============================

Dugite-NUC is handed to chip integration at K = 4 as a flat hard block of
5,052.00 x 1,258.74 um for the strip between the ISP (north) and the
frame-buffer DMA (south). These notes give what the SoC must provide around
it and what the block's views contain. The behaviour at the ports is in
*Dugite-NUC interface* and the function in *Dugite-NUC specification*. Figures
name the run in ``runs/`` that gave them.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed layout
of the finish step. ``make views-update`` copies the LEF, both Liberty files
and the pin list into ``views/`` once the views check has passed, and
sign-off's ``rebuilt`` check holds the committed copies to the rebuilt ones.

Release 1.1 (ECO 1, *ECO 1: bounded write stream*) has the same files under
the same names, written from the ECO's routed layout by ``make eco-views``
into ``build/eco1/views``; ``make eco-views-update`` commits its LEF,
Liberty files and pin list under ``views/eco1/``. The ECO keeps release
1.0's outline, pins and pin order, so the two LEFs and pin lists differ only
in the obstruction shapes near the patch, and the Liberty files in their
arc values.

Release 1.2 (*Release 1.2: clock gates and clock tree*) has them too,
written from its own routed layout by ``make lp-views`` into
``build/lp/views``; ``make lp-views-update`` commits its LEF, Liberty files
and pin list under ``views/lp/``. It replaces release 1.1 in the same slot:
outline, pins and pin order are release 1.1's, and its clock arrives at the
registers within 50 ps of release 1.1's (Clocks).

Release 1.3 is release 1.2's block as a 133 MHz grade (Clocks and port
budgets). ``make r133-views`` writes the same files from its own routed
layout into ``build/133/views``, and ``make r133-views-update`` commits its
LEF, both Liberty files and the pin list under ``views/133/``. The GDS, both
netlists, the SPEF files and the SDC of each mode stay in ``build/133/views``.
Release 1.3 drops into release 1.2's slot. Its outline, pins and pin order
are release 1.2's, and sign-off's ``frozen`` check holds them to release
1.2's routed layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``nuc.gds``
     - the merged and filled layout that sign-off reads
   * - ``nuc.lef``
     - abstract of 5,052.00 x 1,258.74 um with 290 signal pins and the supply
       pins
   * - ``nuc_slow_1p08V_125C.lib``
     - timing model at 1.08 V, 125 C and maximum RC
   * - ``nuc_fast_1p32V_m40C.lib``
     - timing model at 1.32 V, -40 C and minimum RC
   * - ``nuc.v``
     - routed netlist without fill cells and antenna diodes
   * - ``nuc_physical.v``
     - routed netlist with every cell and the supply connections
   * - ``nuc_slow_1p08V_125C.spef``, ``nuc_fast_1p32V_m40C.spef``
     - parasitics of each corner
   * - ``nuc_func.sdc``, ``nuc_shift.sdc``
     - the constraints of each mode as sign-off reads them
   * - ``nuc_pins.csv``
     - every signal port with its direction, edge, layer and centre in um

Signal pins are 0.2 x 1.0 um at the die edge, on Metal2 along the north and
south edges and on Metal3 along the east and west edges. VDD and VSS are the
67 TopMetal1 straps of each net, 3.2 um wide with a pair every 75.6 um, from
the south edge to the north edge. Metal1 to Metal5 are closed over the die
except for a 2 um band along its edge, where the shapes are kept as drawn.
TopMetal1 is blocked between the straps, 1.64 um clear of each, so the SoC
crosses the block on TopMetal2 alone.

The parasitics are extracted once with the flow's extraction rules and the
kit's via resistances. The slow corner's file has 12% more capacitance and the
fast corner's 12% less, with resistance nominal in both, as sign-off builds
its corners.

Each timing model is written in a session of its own with only that corner's
libraries and parasitics, because a fast model written with both corners
loaded can take the slow corner's clock-to-output. The session reads the
functional constraints with the clock tree propagated, so every arc includes
it, and with no driving cell on the clock ports, whose delay would otherwise
enter every arc. Figures of the models that run signoff-3 built, at 0.1 ns
clock slew and 20 fF, setup and hold at 0.1 ns data slew:

=====================================  ===============  ===============
Figure                                 slow             fast
=====================================  ===============  ===============
clk minimum period                     7.84 ns          3.32 ns
pclk minimum period                    4.01 ns          1.76 ns
clk tree latency, late and early       1.84, 0.87 ns    0.83, 0.41 ns
clock to output from clk               2.18 to 2.63 ns  0.98 to 1.13 ns
clock to output from pclk              0.99 to 1.22 ns  0.44 to 0.52 ns
worst setup at an input, clk           0.84 ns          0.25 ns
worst hold at an input, clk            1.12 ns          0.54 ns
=====================================  ===============  ===============

The hold figure includes the block's own clock latency, so the SoC must hold
inputs on ``clk`` up to 1.12 ns after the clock edge at the pin.

Release 1.2's and release 1.3's models are written the same way. Their
minimum periods (the ``minimum_period`` arcs of the committed Liberty files
under ``views/lp/`` and ``views/133/``, held to the rebuilt ones by runs
signoff-6 and signoff-7) are:

=====================  ===============  ===============
Figure                 slow             fast
=====================  ===============  ===============
clk, release 1.2       7.86 ns          3.31 ns
clk, release 1.3       7.46 ns          3.09 ns
pclk, release 1.2      3.47 ns          1.58 ns
pclk, release 1.3      4.25 ns          1.88 ns
=====================  ===============  ===============

At the slow corner the ``clk`` figure is the period less sign-off's setup
slack (9.0 ns less 1.143 ns for release 1.2, 7.5 ns less 0.044 ns for release
1.3), so release 1.3's model meets its 7.5 ns by the same thin margin as the
block.

The views check (``scripts/check_views.py``) holds the LEF, both models, the
routed netlist, the DEF, the pin list and the floorplan to each other: ports,
directions and bus widths, the LEF size against the die, every pin against
the DEF and the plan, every clock-to-output arc of the fast model against the
slow one, and a setup arc on every input that reaches a register.

The views leave out:

* the shift mode, and any arc on ``scan_en`` and ``test_mode``, which the
  functional constraints hold low;
* the exceptions with ``-through`` or ``-to`` (the crossings' bounded delays
  and false hold paths), which the model writer drops, so the models may be
  slightly tighter than the block;
* power figures, and a view at the typical corner;
* arcs on the unread inputs (``apb_paddr[1:0]``, ``apb_penable``,
  ``apb_pwdata[31:16]``, ``s_axis_tdata[63:34]``);
* the inside of the ten SRAM macros, which are the kit's black boxes.

The area in the Liberty files is that of the placed cells including fill
(6.126 mm2), not the die's 6.359 mm2.

Pin order
---------

The pin order is kept in ``flow/nuc.pin_order``, one line for each interface
group with its edge, layer, anchor and ports, and the floorplan script places
the pins from it. ``views/nuc_pins.csv`` lists every port as it lies in the
routed layout.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - pixel in
     - west, centred
   * - pixel out
     - north, east end
   * - read stream
     - south, west end
   * - write stream
     - south, east end
   * - APB with ``pclk`` and ``presetn``
     - north, west end
   * - ``clk``, ``rst_n``
     - south, in the SRAM-free gap nearest the middle
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - west
   * - ``scan_out``
     - east

Clocks and port budgets
-----------------------

In releases 1.0 to 1.2 ``clk`` is 111 MHz and ``pclk`` 50 MHz, asynchronous
to each other. The block was signed off with these budgets, each the share of
the clock period that the SoC takes outside the pin, for input and output
alike, with 0.27 ns of setup and 0.05 ns of hold uncertainty:

==========================================  =======  ============  ==========
Ports                                       Mode     Clock         Budget
==========================================  =======  ============  ==========
``pix_in_*``, ``pix_out_*``                 func     ``clk``       3.6 ns
``s_axis_*``, ``m_axis_*``                  func     ``clk``       4.9 ns
``apb_*``                                   func     ``pclk``      9.0 ns
``scan_in*``, ``scan_out*``                 func     ``clk``       4.9 ns
``scan_in*``, ``scan_out*``                 shift    40 ns         10.0 ns
every functional port                       shift    40 ns         10.0 ns
==========================================  =======  ============  ==========

The specification gives the first four. The scan ports in function and the
functional ports in shift have budgets of our own, so that every path from
and to them is timed.

Release 1.3 runs ``clk`` at 133 MHz (7.5 ns at the slow corner) with the same
uncertainty, and ``pclk`` stays at 50 MHz. Its budgets rest on the assumption
that the SoC's side of each ``clk`` port scales with the clock, so every
budget keeps about its share of the period. APB keeps its 9 ns of ``pclk``,
and the shift mode is that of the earlier releases.

====================================================  =============  =============
Interface                                             9.0 ns budget  7.5 ns budget
====================================================  =============  =============
pixel in and out (``pix_in_*``, ``pix_out_*``)        3.6 ns         3.0 ns
read and write streams (``s_axis_*``, ``m_axis_*``)   4.9 ns         4.09 ns
APB (``apb_*``, on ``pclk``)                          9.0 ns         9.0 ns
scan ports in function (``scan_in*``, ``scan_out*``)  4.9 ns         4.09 ns
====================================================  =============  =============

The crossings between ``clk`` and ``pclk`` in both directions and the paths
from ``rst_n`` and ``presetn`` are bounded with ``set_max_delay`` to one
``clk`` period, 7.5 ns in release 1.3 against 9.0 ns in the earlier releases.

The project's clock-tree report (``make clock-tree-routed``, on the routed
layout with the views' parasitics, run signoff-3) gives, midway between early
and late arrival:

=========  =======  ============  ================  ========
Clock      Corner   Sinks         Insertion delay   Skew
=========  =======  ============  ================  ========
``clk``    slow     14,883 flops  1.62 to 1.84 ns   0.22 ns
``clk``    fast     14,883 flops  0.71 to 0.81 ns   0.09 ns
``pclk``   slow     71 flops      0.49 to 0.50 ns   0.01 ns
``pclk``   fast     71 flops      0.21 to 0.22 ns   0.01 ns
=========  =======  ============  ================  ========

The ten SRAM clock pins are clocked early, ahead of the register tree, so
that the read data has more of the cycle. They lead the registers' mean
insertion delay by 0.61 ns at the slow corner and 0.27 ns at the fast one,
spread over 0.87 to 1.20 ns at slow.

The SoC closed its timing on release 1.1's views, so release 1.2 keeps the
mean arrival of ``clk``. Sign-off's ``clock_arrival`` is the mean over all
registers. The clock-tree report (``make eco-clock-tree``, ``make
lp-clock-tree``) gives it too, and the mean at the port registers, which
take data from or give data to the pixel, stream and register-bus ports.

=================================  =======  ===========  ===========  ==========
mean ``clk`` arrival               corner   release 1.1  release 1.2  difference
=================================  =======  ===========  ===========  ==========
registers, sign-off                slow     1.687 ns     1.702 ns     +15 ps
registers, sign-off                fast     0.752 ns     0.758 ns     +6 ps
port registers, clock-tree report  slow     1.677 ns     1.683 ns     +6 ps
port registers, clock-tree report  fast     0.760 ns     0.774 ns     +14 ps
=================================  =======  ===========  ===========  ==========

Release 1.1's figures come from runs signoff-5 and signoff-6 and their
clock-tree reports, release 1.2's from run signoff-6. Release 1.1's tree
spreads wider (1.34 to 2.37 ns at slow) because of the ECO's clock hookup
(the ECO notes); release 1.2's spans 1.60 to 1.81 ns.

Release 1.3 is held to the same arrival, 50 ps either side of release 1.1's
means of run signoff-5: 1.637 to 1.737 ns slow and 0.702 to 0.802 ns fast
over all registers (sign-off's goals), and 1.627 to 1.727 ns slow and 0.710
to 0.810 ns fast at the port registers (``make r133-clock-tree``).

=================================  =======  ===========  ===========  ==========
mean ``clk`` arrival               corner   release 1.1  release 1.3  difference
=================================  =======  ===========  ===========  ==========
registers, sign-off                slow     1.687 ns     1.661 ns     -26 ps
registers, sign-off                fast     0.752 ns     0.754 ns     +2 ps
port registers, clock-tree report  slow     1.677 ns     1.699 ns     +22 ps
port registers, clock-tree report  fast     0.760 ns     0.802 ns     +42 ps
=================================  =======  ===========  ===========  ==========

Release 1.3's figures come from run signoff-7 and its clock-tree report. The
port registers' mean at the fast corner lies 8 ps inside its window. The SRAM
clock pins lead the register mean by 0.73 ns at the slow corner and 0.33 ns
at the fast one, and the registers that read the SRAMs are clocked up to
0.55 ns after the mean, so release 1.3's tree spans 1.47 to 2.22 ns at slow
(*Dugite-NUC release 1.3*, SRAM clocks and reads).

In functional use the SoC must tie ``test_mode`` and ``scan_en`` low. In scan
shift it must hold ``test_mode`` and ``scan_en`` high and run ``clk`` and
``pclk`` in phase at 25 MHz. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``. Chain 15 passes from the ``pclk`` flip-flops to the ``clk``
flip-flops through a lockup latch (``scan_lockup_15_0``), which adds no clock
to its length. All chains shift together, so each pattern takes as many
shift clocks as the longest chain has flip-flops, while the response of the
pattern before is shifted out. Release 1.1 keeps the ECO's 79 new flip-flops
on chain 2, which then sets the shift time. Releases 1.2 and 1.3 stitch all
their flip-flops anew, so their chains are balanced again.

.. list-table::
   :header-rows: 1

   * - release
     - flip-flops on each chain
     - shift cycles a pattern
     - at 25 MHz
     - source
   * - 1.0
     - 934 on chains 0, 2, 5, 8, 10 and 13, 935 on the other ten (14,954)
     - 935
     - 37.40 us
     - ``build/flow/3_scan_chains.rpt``, ``make scan-shift-routed`` (runs
       signoff-3 and signoff-5)
   * - 1.1
     - as release 1.0 but 1,013 on chain 2 (15,033)
     - 1,013
     - 40.52 us
     - the ECO's chain trace ``build/eco1/flow/scan_chains.rpt``, ``make
       eco-scan-shift`` (run signoff-5)
   * - 1.2
     - 939 on seven chains, 940 on nine (15,033)
     - 940
     - 37.60 us
     - ``build/lp/flow/3_scan_chains.rpt``, ``make lp-scan-shift`` (run signoff-6)
   * - 1.3
     - 939 on seven chains, 940 on nine (15,033)
     - 940
     - 37.60 us
     - ``build/133/flow/3_scan_chains.rpt``, ``make r133-scan-shift`` (run
       signoff-7)

Power
-----

The block's supply pins are its TopMetal1 straps. Sign-off holds every strap
at the supply along its whole length and measures a static drop of 0.10% on
VDD and 0.07% on VSS at the bench workload's 144 mW (typical corner,
signoff-3). That figure holds only if the SoC feeds the straps along their
length. The SoC must cross the block with TopMetal2 straps of each rail at
most 200 um apart, with vias onto every TopMetal1 strap of the same net that
they cross. The block then takes at most 0.6% of the 3% limit, measured with
default activity at 249 mW (run ir-1), and the SoC's grid, bumps and package
keep 2.4%. A block fed only at its north and south edges would take 1.2%.

Nothing of the block is drawn on TopMetal2, which stays free over the whole
block for the SoC. The project's TopMetal2 spacing check passes with no shape
on the layer.

The bench's workload draws 144 mW at the typical corner in releases 1.0 and
1.1 (144.49 mW for release 1.1, runs signoff-5 and signoff-6), and 135.91 mW
in release 1.2 (run signoff-6), of which the ten SRAMs draw 47.4 mW in each. Glitch power is not
counted. Release 1.3 is measured the same way at its own clocks (``clk`` at
7.5 ns, ``pclk`` at 20 ns), and may draw at most 170 mW.

Release 1.3 draws 162.72 mW on the workload at 7.5 ns (run signoff-7),
within its 170 mW, of which the ten SRAMs draw 56.8 mW. Release 1.2's
layout, measured the same way at 7.5 ns, draws 162.89 mW (run speed-1's
configuration), so the rise over release 1.2's 135.91 mW is the faster clock
(*Dugite-NUC release 1.3*, Power by group). The feed rule above was measured
at 249 mW, so it holds for release 1.3 too.

Resets and latency
------------------

* ``rst_n`` and ``presetn`` are asynchronous active-low resets, each released
  through a two-flop synchronizer in its own domain. Hold each low for at
  least four ``pclk`` periods (80 ns) and eight ``clk`` periods.
* ``rst_n`` alone clears the datapath, the configuration and status registers
  and both FIFOs. Software must program the registers again after it. A frame
  cut by it gets no commit beat, and a frame that starts before the DMA has
  offered a start beat after the reset never commits.
* ``presetn`` alone resets only the APB side and leaves the configuration as
  it was.

Pixel out and the offset write of a pixel leave exactly ``L = 4*T + 113``
clocks after the raw pixel, where ``T`` is the line period in clocks. At the
nominal ``T`` of 1,296 that is 5,297 clocks, 1,183 clocks inside the limit of
``5*T + 320``. The ISP aligns its sync to this fixed count, which holds for
every pixel and every write beat.

Pixel timing
------------

* One pixel per clock while ``pix_in_lv`` is high, within ``pix_in_fv``.
* Constant line period within a frame, at most 65,535 clocks, with at least
  16 clocks of horizontal blanking.
* At least six line periods of vertical blanking. A DMA that waits for the
  commit beat before it starts the next frame's reads needs the condition
  given under DMA contract.
* After ``rst_n``, a sensor whose line period is above 1,296 clocks loses its
  first frame. The block places a frame's second line by the previous
  frame's line period, which is 1,296 clocks after ``rst_n``, so that frame
  is cut after one line and sets ``GEOMETRY``. Its next line start sets the
  period for later frames.
* ``EXP_WIDTH`` and ``EXP_HEIGHT`` must be set to the sensor's active window.

DMA contract
------------

The DMA keeps two offset buffers in DRAM, each holding one 64-bit word per
pixel: ``{30'b0, history[3:0], raw[13:0], offset[15:0]}``.

* For each frame it reads one buffer on the read stream, in raster order, one
  beat per pixel, with ``tuser[0]`` on the first beat and ``tlast`` on the last
  beat of each line.
* It writes every beat of the write stream into the other buffer, in the order
  received.
* It swaps the two buffers only on a beat that carries ``m_axis_tuser[1]``,
  the commit beat, which is the last beat of a frame that completed without
  an error. A frame without a commit beat leaves the read buffer as it was, so
  the next frame reads the same offsets again.
* It starts the read stream of a frame in the vertical blanking before that
  frame, after it has seen the commit beat (or the missing commit) of the
  frame before. The commit beat leaves ``L + W - 1`` clocks after the start
  of the frame's last line. If the DMA's first read beat is taken ``D``
  clocks after it takes the commit beat, its reads are in time when the next
  frame's first line starts at least ``L + W - 1 + D`` clocks after that
  line start. With six line periods of blanking this holds while
  ``3*T >= W + 112 + D``, which allows ``D`` up to 2,496 clocks for the
  array's 1,280-pixel lines at ``T`` = 1,296.
* Before the first frame after power-up, the read buffer holds zero offsets
  and zero history, or a stored map from an earlier run.
* It starts each frame's writes at the buffer's start on a ``tuser[0]`` beat.
  With release 1.1 (``ID`` 0x4E55_4302) the DMA needs no buffer guard of its
  own: a frame writes at most ``EXP_WIDTH`` beats a row and ``EXP_HEIGHT``
  rows, as the registers stood when its first pixel arrived, and every frame
  that writes begins with a ``tuser[0]`` beat.
* With release 1.0 the DMA must also write no beat past the buffer's end.
  That release offers a beat for every real pixel, so a frame aborted for
  ``GEOMETRY`` can carry rows of up to 2048 beats and more rows than
  ``EXP_HEIGHT``, and a frame whose start beat is lost to a full FIFO still
  sends its other beats. Neither frame commits.

The read stream may be stalled at any time. A stall that leaves the 16-beat
FIFO empty when a pixel arrives is an underrun, and the frame then does not
commit. The write FIFO holds 16 beats, the one offered on ``m_axis_tdata``
among them. While a beat arrives every clock, ``m_axis_tready`` may stay low
for at most 15 clocks in a row without a loss. A longer stall drops write
beats and the frame does not commit.

Derivative nuc_640
------------------

The derivative nuc_640 drops into a slot of its own, a 4:1 strip between the
ISP to the north and the frame-buffer DMA to the south. Its die is 4,338.72
by 1,084.86 um (4.707 mm2). Ports, pin sides and pin order are the block's,
with the raw pixels on the west edge, the corrected pixels at the east end of
the north edge, APB on the north edge and both AXI4-Stream ports on the south
edge. The clock and reset pins sit in stage 1's SRAM gap on the south edge,
at 2,363 to 2,441 um. The views in ``views/640/`` (LEF, both Liberty files
and the pin list) come from ``make d640-views``, and the port budgets are
the 9.0 ns ones of the table above.

The clock arrives about 0.4 ns later than in releases 1.1 to 1.3 at the slow
corner. Its cause in the tree has not been analysed yet, and the port
budgets count from these arrivals, so no path loses by it. The figures are
those of the
clock-tree report (``make d640-clock-tree``) on the layout of run
d640-signoff-1, and sign-off's mean over all registers agrees (2.105 ns slow,
0.936 ns fast):

=================================  ========  ========
``clk``                            slow      fast
=================================  ========  ========
mean arrival, all registers        2.105 ns  0.936 ns
mean arrival, port registers       2.096 ns  0.935 ns
skew at the port registers         0.134 ns  0.048 ns
SRAM clock lead over the mean      0.955 ns  0.447 ns
=================================  ========  ========

``pclk`` arrives at 0.499 ns slow and 0.213 ns fast, with 34 ps and 7 ps of
skew. The SoC closes its timing on these arrivals through the views, which
carry them.

The derivative draws 119.16 mW on the workload (sign-off's power check,
typical corner, functional mode), and its static IR drop is 0.128% of the
supply. Its latency is ``L = 4*T + 113``, 2,737 clocks at the 640-pixel
array's line period of 656 clocks. ``EXP_WIDTH`` and ``EXP_HEIGHT`` reset
to 640 and 512, so software need not write them for this array, and an
``EXP_WIDTH`` written as 0 counts as 1024. The DMA contract is release
1.1's with these bounds, and no row of the write stream carries more than
1024 beats. For 640-pixel lines at ``T`` = 656 its blanking condition allows
``D`` up to 1,216 clocks.

Open items
----------

The block is not signed off in any of its four releases. ``make signoff``
ends ``SIGNOFF OPEN`` for release 1.0 (runs signoff-3, signoff-5 to
signoff-7 and signoff-9), release 1.1 (runs signoff-5 to signoff-7 and
signoff-9), release 1.2 (runs signoff-6, signoff-7 and signoff-9) and release
1.3 (runs signoff-7 and signoff-9), and a release run
``SIGNOFF FAIL``, each on the one mutant item below. Release 1.1's draw over
the modules that ECO 1 leaves unchanged is release 1.0's, with the same
figures and survivors, and ``make eco-mutant-proofs`` runs the same proofs on
its patched RTL. Releases 1.2 and 1.3 have release 1.1's RTL and bench, so
their draw and survivors are release 1.1's.

* Mutants: the benches catch 24 of 30 mutants drawn over all modules against
  a bar of 26 (19 of 20 in control logic against 14). No test within the
  specification can catch the six survivors. Five (0, 2, 3, 11 and 16) are
  proved equal by our own proofs (``make mutant-proofs``), and survivor 22
  shows only in a frame whose lines differ in width, where the interface
  leaves row lengths and data free. The sign-off command cuts its own proofs
  at 20 s of CPU and does not read ours, so the item stands in
  ``signoff/pending`` as a fault of the command, with our proofs standing in
  for it. Runs mutants-1 and mutants-2 record the attempts (figures from
  commit 09f9b5f's testbench on the frozen RTL).
* The kit's extra DRC rules are left out of sign-off at this size, as at a
  release. On release 1.0, run drc-ex-1 found no marker in the four of their
  six parts that finished. The front-end part and the LU.c part did not
  finish within 5 hours, so they are unchecked. They were not run on
  releases 1.1 and 1.2. On release 1.3 their run (run drc-ex-2, ``make
  r133-drc-extra``) was stopped unfinished after 83 minutes, so they are
  unchecked there too.
