d640-place-1: the derivative's floorplan, placement, tree and global route
==========================================================================

We ran ``make d640-place d640-cts d640-grt-timing d640-place-picture`` on the
netlist of d640-synth-1 with ``constraints/nuc_func.sdc`` and
``constraints/nuc_shift.sdc``, on 8 threads. The settings are release 1.2's
(``flow/lp/config.mk``) with the derivative's macros, grid, placement
density and SRAM clocks (``flow/640/config.mk``), on the floorplan that
``flow/floorplan.py`` derives for the derivative. We judged the layout at
placement and at global route before the first detailed route. Timing is the
flow's, with wires estimated from the placement, 5% derates and the
sign-off uncertainties.

.. image:: d640-place-1.png

Floorplan
---------

The core of 4,318.56 x 1,062.18 um comes from d640-synth-1 and is now fixed.
With release 1.0's column rules the floorplan script stops with
``floorplan: the columns' least widths take 4402 um of a core 4319 um wide``,
because its end regions, sized as squares of one unit each, and the 60 um
gaps do not fit in the 764 um that the macros leave on each long edge. With
``--end-columns pins`` each end column is as wide as its pins and its logic
need, and the stage columns share the rest at one density::

    die 4338.72 x 1084.86 um (4.707 mm2), core 4318.56 x 1062.18 um, utilization 63.0%
    cells 1529722 um2 (scan 217670), SRAMs 1360259 um2, logic density 53.9%
      west    x    10.08 ..   238.08  width  228.00  logic   130395 um2  density 53.8%
      front   x   238.08 ..   714.72  width  476.64  logic    50320 um2  density 14.9%
      stage0  x   714.72 ..  1576.32  width  861.60  logic   321738 um2  density 53.8%
      stage1  x  1576.32 ..  2438.88  width  862.56  logic   322301 um2  density 53.8%
      stage2  x  2438.88 ..  3300.96  width  862.08  logic   322038 um2  density 53.8%
      stage3  x  3300.96 ..  4156.80  width  855.84  logic   318558 um2  density 53.9%
      east    x  4156.80 ..  4328.64  width  171.84  logic    64372 um2  density 35.3%
    clock pins in the gap 2363.20 .. 2441.28

The SRAM-free stretches of each long edge are 230.40 um west of front
RAM 1, 60.00 um after it, 77.12, 78.08 and 77.60 um after the first three
stage pairs, and 240.80 um at the east end. Every SRAM is fixed, R0 on the
north edge and MX on the south edge, with its pins facing the band. The
power grid found both SRAM masters by query and built a macro grid on each
of the ten. Nothing is drawn on TopMetal2.

Placement
---------

=====================================  ====================  ====================
Figure                                 Release 1.2           nuc_640
=====================================  ====================  ====================
Die                                    5,052.00 x 1,258.74   4,338.72 x 1,084.86
Utilization after placement            64.1%                 63.2%
Logic density, stage columns placed    48.5%                 52.4 to 52.6%
Units in their own column              100%                  100%
Scan chains                            16, 933 or 934        16, 937 or 938
Worst setup slack, slow, func          not kept              +0.299 ns
Worst setup slack after the tree       +1.034 ns             +1.305 ns
Hold after the tree, slow and fast     +0.185, +0.073 ns     +0.174, +0.065 ns
Hold buffers after the tree            1,275                 747
Clock gates after the merge            402                   439
=====================================  ====================  ====================

The placement passed the floorplan check (``floorplan check: PASS (0
failures)``), with every unit in its column. The density map of the placed
cells in tenths of the free area (``#`` marks bins under an SRAM), from that
check::

    454####0########44########4########44########433
    553221113444444444444444445444444444544444444433
    553121225555555554555554554555555455455555555533
    654232216555555564555555555455555555455555555533
    563122225556555555565655565555565656465555555534
    562000005555565554556555555555555555455555555533
    554111004444444454444444445443444444444444444533
    454####0########43########4########44########433

The middle channel holds 4 to 6 tenths in every bin of the stage columns,
most of them 5, and the placer ended at an overflow of 0.097 against its
target of 0.10 at a density of 0.62. The worst endpoints at placement are
``u_out``'s write FIFO behind ``m_axis_tready`` (+0.299 ns), as in release
1.0, where a 172 um east region had missed by 1.169 ns. Here the FIFO's
column is as high as the core and the FIFO lies beside its pins, so the path
keeps its margin. The 16 chains run west to east with 937 or 938 flops
each, and one lockup latch where chain 15 hands from ``pclk`` to ``clk``.

Clock tree
----------

Release 1.2's gate merge took the 2,295 clock gates to 439 of up to 256
registers, and its trunk step took one repeater out of the root chain. The
SRAM clocks were hung on the built tree and aimed at a lead of 1.0 ns over
the registers' mean arrival at the slow corner (2.157 ns, 1.058 ns at the
fast corner):

=================  =======  =========  =========
SRAM               Buffers  Lead slow  Lead fast
=================  =======  =========  =========
stage 0 RAM A      3        0.812 ns   0.371 ns
stage 0 RAM B      3        0.985 ns   0.439 ns
stage 1 RAM A      3        1.015 ns   0.530 ns
stage 1 RAM B      3        0.989 ns   0.512 ns
stage 2 RAM A      4        1.038 ns   0.522 ns
stage 2 RAM B      5        1.051 ns   0.565 ns
stage 3 RAM A      2        0.627 ns   0.271 ns
stage 3 RAM B      4        0.976 ns   0.468 ns
front RAM 1        2        0.647 ns   0.268 ns
front RAM 2        2        0.680 ns   0.293 ns
=================  =======  =========  =========

Four chains fall short of the aim, because the branch nearest the target
arrival lies far from their macro. The reads keep their margin all the
same, and hold repair covers the SRAM inputs: the worst hold at an SRAM
input is +0.174 ns at the slow corner and +0.100 ns at the fast corner.

Global route
------------

The first routes overflowed by 1,626 tracks on 1,036 gcell edges, and five
extra rounds took that to none::

    [INFO GRT-9038] Overflow of the first routes: 1626 tracks on 1036 gcell edges, 22 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (2131.2, 504.0) (2160.0, 532.8) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

=======  ============  ============  ============  ============
Layer    Release 1.2   Usage         nuc_640       Usage
=======  ============  ============  ============  ============
Metal2   93,867        28.1%         87,600        31.1%
Metal3   179,573       29.3%         148,890       28.8%
Metal4   112,259       13.9%         105,637       15.6%
Metal5   236,594       15.0%         208,492       17.7%
=======  ============  ============  ============  ============

Release 1.2 had started at 2,216 tracks over on 1,442 edges, and both end
with no overflow. Wire length falls from 6.01 m to 5.45 m. The tightest
gcell lies in the middle of stage 1's band, near the core's centre. We also
read the route guides by region with a script kept outside the repository:
the band of each stage column takes 17% of the Metal2 tracks, 23 to 26% of
Metal3, 14 to 16% of Metal4 and 18 to 28% of Metal5, against the 35, 50,
85 and 85% that the router's layer adjustments leave for global routes.

Slack from the tree stage to global route, at every corner in both modes,
wires estimated from the placement:

==========  ============  ============  ============  ============
Scene       Setup, tree   Hold, tree    Setup, GRT    Hold, GRT
==========  ============  ============  ============  ============
slow        +1.305 ns     +0.174 ns     +1.209 ns     +0.174 ns
fast        +2.758 ns     +0.065 ns     +2.677 ns     +0.088 ns
shift slow  +19.252 ns    +0.174 ns     +19.252 ns    +0.174 ns
shift fast  +19.529 ns    +0.065 ns     +19.529 ns    +0.088 ns
==========  ============  ============  ============  ============

At global route the worst setup path runs from ``m_axis_tready`` into a
clock gate of ``u_out`` (+1.209 ns), followed by stage 0's Newton product
and stage 3's squarer. The flow's own timing on the global routes, with
their parasitics, gave +1.27 ns after the sizing pass. Nothing missed, so no
path needs a change in the RTL, and we went on to detailed routing (run
d640-route-1).

Early sign-off
--------------

``signoff run signoff/nuc_640.toml --early build/640/flow/nuc_placed.def
--out build/640/early -j 4``, with the configuration as it stood::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 83 s
    PASS  constrained  19 of 19 items passed, 83 s
    PASS  sdc          23 of 23 items passed, 84 s
    SIGNOFF PARTIAL nuc_640 (not signed off): 4 passed; not applicable: placement; ...

What failed or went unchecked
-----------------------------

* The first call of the placed picture wrote its trimmed DEF over
  ``3_place.def``. The picture rule now writes ``3_place_picture.def``, and
  the DEF was copied back from ``nuc_placed.def``.
* A second flow started by another make in ``build/640/flow`` while ours
  placed stopped ours with a missing log. We ran the stages again once the
  folder was free, and every figure above came out the same.
* The mean clock arrival at the registers is 0.41 ns later than release
  1.2's at the same stage (2.157 against 1.747 ns at slow). Port budgets
  count from it, so timing is not hurt, but the tree's depth is open.
* The band's track shares come from the route guides, read by a script
  outside the repository. The router's congestion map was not drawn,
  because it had no overflow to report.
