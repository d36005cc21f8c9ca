route-1: routing, fill, GDS and the first sign-off timing
==========================================================

We ran ``make cts route finish`` on 8 threads, from a fresh placement of the
netlist of RTL commit 94308e5 (cts-1), and then
``signoff run signoff/nuc.toml --only slack,electrical``. The routed layout is
``build/layout/nuc.def`` and ``build/layout/nuc.gds``, where ``signoff/nuc.toml``
points. Slack from the flow is on its own extraction. Slack from sign-off is
on its extraction at each corner, with the sign-off SDCs.

.. image:: route-1.png

Results
-------

====================================  =================================================
Figure                                Value
====================================  =================================================
Global route overflow                 1 gcell edge one track over its adjusted capacity,
                                      with free tracks; no edge short of tracks
Router DRC violations                 0
Antenna violations                    0, after 130 jumpers on 129 nets and 1 diode
Sign-off slack                        PASS, 36 of 36 items
Sign-off electrical                   PASS, 19 of 19 items
Setup slack (sign-off)                +1.220 ns (func, slow)
Hold slack (sign-off)                 +0.075 ns (func and shift, fast)
Instances without fill                84,730, of which 10 SRAMs
Registers                             14,954
Clock tree and SRAM clock buffers     3,154 and 28
Hold buffers                          979 (887 after the tree, 92 at global route)
Fill cells                            582,842 (``sg13g2_fill_1`` and ``_2``, no decap)
Standard-cell area                    1.656 mm2 (SRAMs 2.392 mm2)
Utilization                           65.1% of the core, SRAMs included
Wire length                           4.43 m (Metal2 0.96, Metal3 1.56, Metal4 0.64,
                                      Metal5 1.28), 623,605 vias
IR drop, flow's estimate              1.54% on VDD and 1.24% on VSS at 173 mW
Register fanout in the stages         31 loads at most, against 32 (``make fanout``)
====================================  =================================================

Timing by mode and corner
-------------------------

Sign-off, extracted at each corner:

========  ==========  ===========  =========  ==========  =========
Mode      Corner      Setup slack  Setup TNS  Hold slack  Hold TNS
========  ==========  ===========  =========  ==========  =========
func      slow        +1.220 ns    0          +0.238 ns   0
func      typical     +2.237 ns    0          +0.159 ns   0
func      fast        +2.799 ns    0          +0.075 ns   0
shift     slow        +19.334 ns   0          +0.238 ns   0
shift     typical     +19.484 ns   0          +0.159 ns   0
shift     fast        +19.566 ns   0          +0.075 ns   0
========  ==========  ===========  =========  ==========  =========

The worst setup path at the slow corner is front RAM 2's read data into
``u_front.above2_word[0]``, the SRAM read path that the early SRAM clock
helps. The worst hold at the slow corner is stage 1's RAM B data input, and at
the fast corner a chain hop inside stage 1. Recovery, removal, port and pulse
width checks all pass, the closest removal being +0.343 ns at fast. The flow's
own extraction agrees within 0.1 ns (setup +1.141 ns at slow, hold +0.073 ns
at fast, every scene met).

Electrical, at every mode and corner: no pin over its slew, capacitance or
fanout limit. The closest are an SRAM data input at 0.496 ns of slew against
0.595 ns (slow), and fanouts of 8. Every port that switches has a buffer.

Global route
------------

Signals use Metal2 to Metal5 on tracks of 0.48 um (x) and 0.42 um (y). The
global router reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 for detailed routing (``flow/pre_global_route.tcl``), while placement
kept the flat 30% of the floorplan.

The first global route overflowed on 9,348 gcell edges (Metal2 4,425, Metal4
4,871), nearly all vertical edges of zero capacity in horizontal bands every
151.2 um. Those were the logic's Metal5 straps: each lay on a rail of its own
net and was joined to that rail along its whole length, so the via stacks
closed Metal2 to Metal4 to every upright wire across the die. Other
adjustments changed nothing (9,027 overflowing edges at 0.4, 0.3, 0.1 and
0.15, and 9,129 at a flat 0.3). We took the Metal5 straps off the logic: the
rails now join the TopMetal1 straps directly, as in the kit's stock grid, and
Metal5 carries supply only over the SRAMs. The flow's IR estimate stays under
2%.

With that grid the first routes overflowed by 1,595 tracks, and six rounds
brought that down to one track on one edge beside the north-east corner of
stage 1's RAM B, over the adjusted capacity but with free tracks:

=======  ===========  ========  =======
Layer    Resource     Demand    Usage
=======  ===========  ========  =======
Metal2   333,516      94,674    28.4%
Metal3   612,760      167,692   27.4%
Metal4   806,039      113,949   14.1%
Metal5   1,575,470    228,577   14.5%
=======  ===========  ========  =======

Repair on global routes put in 1,210 buffers on nets whose fanout had grown
over 8 when setup repair after the tree took buffers out, 92 hold buffers and
one antenna diode. Setup needed nothing.

Detailed route
--------------

The router's violations fell from 448 to 0 in eight passes. It mended the
antenna violations of 129 nets with 130 metal jumpers, and the check after it
finds none. Fill cells then fill every free site.

GDS
---

The GDS is merged by KLayout from the final DEF, the cells' GDS and the SRAMs'
GDS, as the stock flow does. The kit's layer map writes pin shapes on the
drawing datatype as well as on the pin datatype, so no pin shape needs copying.

What failed
-----------

* The first global route, on the grid with Metal5 across the logic, as above.
* The first complete run read only the functional SDC, with ``scan_en`` free.
  Sign-off then failed hold in shift at 28 endpoints (-1.046 ns at slow,
  ``u_apb.hold_wdata[5]`` to ``u_apb.reg_wdata[5]``), between ``pclk`` and
  ``clk``, and the port buffer check at ``scan_in[15]``, whose buffer setup
  repair had taken out. The flow now repairs both modes and keeps port buffers
  (cts-1). Setup (+1.187 ns) and the other checks passed then too.
* The flow's first route report showed SRAM hold misses of 0.63 ns because its
  extraction never reached the timer; the report now reads its own SPEF.

Runtime
-------

================  ===========  ===========
Stage             Time         Peak memory
================  ===========  ===========
Synthesis         under 1 min
Floorplan, place  45 s         1.1 GB
Clock tree        64 s         4.0 GB
Global route      21 s         3.5 GB
Detailed route    5 s          1.2 GB
Fill cells        1 s          0.5 GB
Final report      5 s          1.3 GB
GDS merge         15 s         1.1 GB
================  ===========  ===========

``make cts route finish`` took 3 min 38 s from synthesis to GDS, and the
sign-off slack and electrical checks 3 min.

Not run
-------

The whole sign-off has not been run on this layout, so drc, lvs, routing,
antenna, grid, ir, power and clocks are unchecked by sign-off.
