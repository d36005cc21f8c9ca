Release 1.2: clock gates and clock tree
=======================================

Release 1.2 is release 1.1's function laid out anew for lower power. It has
release 1.1's RTL, synthesized netlist, floorplan, power grid, pin places,
unit regions and SRAM places, and drops into release 1.1's slot. What
changes is the clock network, which drew 28.9 mW of release 1.1's 144.49 mW
(run power-1). The flow is release 1.0's with the settings and scripts of
``flow/lp``, built by ``make lp-layout`` into ``build/lp``.

Clock gates
-----------

Synthesis gates 12,909 register bits with 2,299 gates of four to six
registers each, so that a gate could drive its registers without a buffer.
The tree builder puts a buffer behind every gate all the same, so each gate
costs its own clock-pin power on every clock (2.9 uW, open or closed), a
buffer and a sink of the main tree. The 2,299 gates hang on only 402 enable
nets.

Before global placement, the gates of one enable net and clock become one
gate (``flow/lp/gate_merge.tcl``), so 402 gates remain: one on ``pclk`` and
401 on ``clk`` for 4 to 85 registers, 36 in the middle. Global placement then
puts each gate among its registers, and draws the registers of one enable
together, since they share a clock net.

Behind each gate the tree builder builds the gate's own tree: leaves of at
most eight registers, and for more than eight leaves a second level. These
buffers run at the gate's enabled share of the clocks, 0.52 on average for
the large groups.

Direct drive
------------

A gate with no buffer behind it was tried and left out. The kit's only gate
with a test enable, ``sg13g2_slgcp_1``, has one drive strength, and its
output edge at the typical corner takes about 4 ps for each femtofarad (105
ps at 23.4 fF, 167 ps at 39 fF). Six register clock pins are 17.6 fF, so a
gate can drive six registers within sign-off's 150 ps only if their wire
stays under about 12 fF, some 60 um. Once placed, 46% of the gates were over
30 fF. Moving those gates to the middle of their registers and copying the
rest left 127 still over, and the 414 copies cost as much as the buffers that
direct drive saved (run lp-1, trials).

Clock tree
----------

The tree builder keeps release 1.0's sink clusters of eight, for the kit's
fanout limit, and gets three settings of its own:

* Its slew aim at the register clock pins is 140 ps, in place of the
  libraries' pace of 84 ps. Sign-off's limit is 150 ps at the
  typical corner, and the routed tree reaches at most 88 ps there.
* The leaves, which are most of the tree's cells and power, are ``buf_2``
  and ``buf_4``.
* The levels above the leaves are ``buf_16``, so that the trunk along the
  5 mm strip stays fast.

The tree's root comes from the clock pin on the die's lower edge, at x =
2,626 um. The tree builder takes it to the middle of the core, 620 um up,
through two repeaters. ``flow/lp/trunk.tcl`` takes out the first repeater,
so the pin's ``buf_16`` drives the branch buffer in the middle directly.
This removes one stage from every clock path and so makes up for the second
level behind the large gates. The mean arrival at the registers then stays
within 50 ps of release 1.1's at both corners, as the SoC's timing on
release 1.1's views needs.

SRAM clocks
-----------

The SRAM clock pins are taken off the clock before the tree is built and
hung on chains of their own afterwards, 0.6 ns ahead of the registers' mean
arrival, by release 1.0's scripts. The SRAMs draw no clock power while
disabled (run power-1), so their clocks are not gated.

Hold
----

Repair after the tree keeps release 1.0's margins of 0.1 ns for setup and
hold, with both corners and both modes loaded.

Spare cells
-----------

Release 1.2 carries the spares that release 1.1 placed, for the same kind of
later fix in the metal layers. The mix follows what ECO 1's patch needed,
mostly small inverting gates: a group holds two each of ``nand2_1``,
``nor2_1`` and ``inv_1``, one each of ``a21oi_1``, ``o21ai_1``,
``a22oi_1``, ``xnor2_1``, ``mux2_1`` and ``buf_4``, and one ``sdfrbpq_1``.
Sixty groups give 780 spares, about 1.5 times the 523 cells of logic, flops
and gates of that patch. They stand on a grid of 20 columns and 3 rows over
the core, about 250 um by 410 um apart, so that every unit region holds
groups in proportion to its area and no cell lies more than about 330 um
from a group. Each spare's inputs take a tie-low cell of its own (780 ties).
``flow/lp/spares.tcl`` places them after repair on free sites, with every
other cell locked, so that they move nothing. The logic spares and ties are
held from later repair; the spare flops are left free, as in release 1.1.

Figures
-------

Both releases from run signoff-6 (sign-off's instance power, broken down by
``scripts/power_breakdown.py``):

==============================  ===========  ===========
figure                          release 1.1  release 1.2
==============================  ===========  ===========
clock gates                     2,298        402
buffers above the gates         880          469
buffers behind the gates        2,309        2,759
clock network power (mW)        28.93        20.56
block power on the workload     144.49 mW    135.91 mW
mean ``clk`` arrival, slow      1.687 ns     1.702 ns
mean ``clk`` arrival, fast      0.752 ns     0.758 ns
clock-pin slew at typical       77 ps        88 ps
==============================  ===========  ===========
