place-1: first floorplan and placement of the full design
=========================================================

We ran ``make floorplan place place-picture`` on the netlist of synth-1
(70,512 cells, 14,937 registers, ``STAGES = 4``, sha256 ``adb4da1029a7``) with
``constraints/nuc_func.sdc``, on 8 threads. The floorplan script sized the core
from the per-unit areas of synthesis plus the scan flops, the flow swapped the
registers for scan flops, built the power grid, placed with timing, stitched
16 chains by location and placed the cells in detail. Timing is at the slow
corner in the functional mode, with ideal clocks, 5% derates and 0.27 ns of
setup uncertainty, before any timing repair.

.. image:: place-1.png

Floorplan
---------

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Die                                   5,051.04 x 1,258.74 um, 6.358 mm2, 4.013:1
Core                                  5,030.88 x 1,236.06 um, 6.218 mm2
Core margin                           10.08 um in x, 11.34 um in y (no ring)
Cells entering the floorplan          1.526 mm2, of which 0.217 mm2 scan
SRAMs                                 2.392 mm2
Starting utilization                  63.0%
Utilization after placement           64.1%
Logic density of the free core        47.8% planned, 48.5% placed
Clock and reset pins                  x = 2,624.64 and 2,622.72 in the gap
                                      2,522.56 to 2,726.40 (south)
====================================  ==========================================

The margin stays at the planned 10 um, snapped to the site and row grids. The
grid has no ring, since its TopMetal1 straps run out to the die edge and are
the block's supply pins, so nothing needs the 20 um that a ring would take.

Columns, west to east, with each SRAM pair at the west end of its column:

=======  =========  =========  ==========  ===========  ==========  ==========
Column   x0 (um)    x1 (um)    Width (um)  Logic (um2)  Planned     Placed
=======  =========  =========  ==========  ===========  ==========  ==========
west     10.08      270.72     260.64      129,803      40.3%       42.0%
front    270.72     747.36     476.64      50,771       17.1%       17.9%
stage0   747.36     1,735.68   988.32      322,805      47.8%       48.3%
stage1   1,735.68   2,724.00   988.32      322,822      47.8%       48.6%
stage2   2,724.00   3,712.32   988.32      322,882      47.8%       48.6%
stage3   3,712.32   4,694.40   982.08      319,301      47.8%       48.4%
east     4,694.40   5,040.96   346.56      57,430       13.4%       14.1%
=======  =========  =========  ==========  ===========  ==========  ==========

The front column is held at its SRAM width plus a 60 um gap, and the two end
regions at the side of a square that holds one of their units at the logic
density. The stage columns share the rest at one density.

All 14,937 registers lie in their own unit's column. The density map of the
placed cells, in tenths of the free area (``#`` marks bins under an SRAM)::

    333###0#######454#######44#######443#######42000
    343###0#######454#######54#######454#######43000
    443222244444444444444444444444444444544444443010
    443222244455444444445444445445554454554554443332
    353222245554455545555555545555445454555545453232
    452110044444445544444444544444444554444445453232
    343###0#######454#######54#######543#######53121
    333###0#######443#######44#######453#######53000

Power grid
----------

Metal1 rails, Metal5 straps of 2 um every 151.2 um across the logic, each
laid on a rail of its own net, and TopMetal1 straps of 3.2 um every 75.6 um
over the whole block, which are the supply pins. Each SRAM has a macro grid of
Metal5 straps (3 um every 50 um) across its Metal4 pins: each 1024x64 macro
gets 476 vias to Metal5 on each net, and each 1024x32 macro 252. The check of
the grid found every shape of VDD and VSS connected. Nothing is drawn on
TopMetal2. The IR drop was not analysed.

Scan
----

=============================  =======================================
Figure                         Value
=============================  =======================================
Scan flops                     14,937, every register of the netlist
Chains                         16, of 933 or 934 flops
Clock domains                  clk 14,866 flops, pclk 71 flops
Lockup latches                 1, in chain 15, where pclk hands to clk
Clock gates on ``test_mode``   2,277 of 2,277
Hop length of all chains       322 mm before routing
=============================  =======================================

Each chain takes one horizontal band of equal register count and runs from
``scan_in`` on the west edge to ``scan_out`` on the east edge. No chain ends
on a synchronizer's first stage.

Timing after placement
----------------------

Worst slack is +0.516 ns, with no failing endpoint of 37,530. The worst
endpoint of each unit:

============  =========  ========================================================================
Unit          Slack      Path
============  =========  ========================================================================
u_out         +0.516 ns  ``m_axis_tready`` to ``u_out.u_fifo.entry[14][33]``
u_stage[2]    +0.741 ns  ``u_ram_b`` read data to ``b_word[14]``
u_stage[0]    +0.742 ns  ``u_ram_a`` read data to ``a_word[23]``
u_stage[3]    +0.742 ns  ``u_ram_a`` read data to ``a_word[28]``
u_stage[1]    +0.743 ns  ``u_ram_a`` read data to ``a_word[47]``
u_front       +0.763 ns  ``u_ram1`` read data to ``row_word[13]``
u_rd_stream   +1.240 ns  ``s_axis_tdata[2]`` to ``u_fifo.entry[0][2]``
u_pix_in      +1.252 ns  ``since_line[3]`` to ``out_frozen``
u_apb         +1.892 ns  ``bus_addr[7]`` to ``hold_rdata[3]``
u_regs        +1.925 ns  ``frame_end`` to ``frame_count[31]``
============  =========  ========================================================================

The 20 worst endpoints all lie in ``u_out``'s write FIFO, behind
``m_axis_tready``, which arrives 4.9 ns into the cycle and selects the data of
every FIFO entry. The SRAM read paths follow: the macro's clock-to-output of
about 7.4 ns leaves 0.74 ns with ideal clocks, before the early SRAM clock that
the design review asks for (R6).

Unit regions
------------

Each unit's cells are held in its column's box during global placement only;
the boxes are released before repair. Registers name their unit, and other
logic takes the unit of the nearest register that it feeds. The guidance was
chosen on the netlist before synth-1 (70,696 cells), whose constraints did not
yet time the scan ports. The second row was read during global placement and
not carried further:

=============================================  ===========  ===========  =======  ==========================
Guidance                                       Worst slack  TNS          Failing  Registers in their column
=============================================  ===========  ===========  =======  ==========================
None, SRAMs as anchors                         -1.216 ns    -18.1 ns     16       66 to 89%, west units 0%
All columns, with the placer's own repairs     -6.0 ns      not timed    many     placer's buffers crowded
                                                                                  into the channels
Stage columns only                             -5.110 ns    -1,743.0 ns  909      west units strung along
                                                                                  the channels
All columns, east region 172 um                -1.169 ns    -233.6 ns    505      100%
All columns, east region 320 um                -0.457 ns    -17.5 ns     113      100%
All columns, end regions as squares (344 um)   +0.056 ns    0            0        100%
=============================================  ===========  ===========  =======  ==========================

Without guidance stage 3 lost 1.2 ns on its own offset path and ``u_regs`` sat
wholly outside the west region. The placer's own buffers belong to no region
and had only the channels, so its repairs now wait until the regions are
gone. A narrow east region stretched ``u_out``'s FIFO along the edge.

On synth-1 the floorplan step first removed 109 registers that drive
nothing. Synthesis keeps every register of the RTL on purpose, so they are now
held through that step until the scan swap takes them into the chains.

Runtime
-------

Floorplan 8 s and placement 45 s (global placement 31 s), 1 minute for the
whole ``make floorplan place place-picture``, with at most 1.1 GB of memory.

Checks
------

* ``scripts/check_floorplan.py`` passes on ``build/flow/nuc_placed.def``. On a
  copy in ``/tmp`` with RAM A of stage 1 flipped to MX, ``clk`` moved over
  stage 1's RAM B and one cell moved into a keep-out, it fails with five
  findings and exit status 1.
* ``signoff run signoff/nuc.toml --early build/flow/nuc_placed.def`` fails in
  the repository, because ``design.json`` does not exist yet. On a copy with a
  local design description that names the same RTL, it gave SIGNOFF PARTIAL
  with sdc, constrained and exceptions passed.
* Not run yet: timing repair, the clock tree, hold, routing, the IR drop.
