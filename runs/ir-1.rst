ir-1: why the flow's IR drop is fifteen times sign-off's
=========================================================

The flow's final report gave a static drop of 1.54% on VDD and 1.24% on VSS
at 173 mW (route-1), while sign-off gave 0.10% and 0.07% at 144 mW
(signoff-2) on the same layout. We took the two figures apart on the routed
layout of route-1 with ``scripts/ir_sources.tcl``, which reads the routed
database or its DEF, computes power with the flow's SPEF and default activity,
and runs the solver under a chosen way of feeding the TopMetal1 pins.
``make ir-feeds`` repeats the feed cases below.

Cause
-----

The difference is the grid model. The platform's ``set_layer_rc`` lines,
which give per-micron wire values for the timing estimates, are written into
the technology layers of the database, and the solver then reads its sheet and
via resistances from there. The routed database carries these values:

=========  ===========================  ===========================
Layer      routed database              kit (technology LEF)
=========  ===========================  ===========================
Metal1     1.367 ohm per square         0.135 ohm per square
Metal2     0.507 ohm per square         0.103 ohm per square
Metal3     0.309 ohm per square         0.103 ohm per square
Metal4     0.126 ohm per square         0.103 ohm per square
Metal5     0.137 ohm per square         0.103 ohm per square
Via1-Via4  2.0 ohm per cut              20 ohm per cut
TopVia1    0.4 ohm per cut              4.0 ohm per cut
TopMetal1  0.021 ohm per square         0.021 ohm per square
=========  ===========================  ===========================

Metal1 is ten times the kit's value, so the drop along the rails between two
TopMetal1 straps is ten times too large. The worst nodes lie in the channels
beside the east edges of the south SRAMs of stages 2 and 3, and sign-off's
worst node lies in the same channel (a clock buffer at 3,533, 348 um in
signoff-3). Read from its DEF, which carries only the
geometry, the same layout in the same tool at the same power gives 0.35%.
The sign-off command takes the kit's resistances whatever the database says.

The way of feeding is not the cause. The solver takes a net's block pins as
its sources whenever there are any, and every ``-source_type`` (bumps, straps,
full) gave the same figure in both readings. Our TopMetal1 pins run over the
whole height of the block, so both the flow and sign-off hold every strap at
the supply over its whole length.

The current explains a smaller part. The flow's 173 mW is the slow corner
with default activity, sign-off's 144 mW the typical corner with the bench's
workload. With the kit's resistances and default activity, the typical corner
gives 249 mW and 0.33%. At equal distribution the workload's 144 mW would
give 0.19%; the rest, a factor of about two, is where the workload's current
flows, which we did not separate further.

=====================================  ========  =========  =========
Reading                                Power     VDD drop   VSS drop
=====================================  ========  =========  =========
flow, routed database (route-1)        173 mW    1.54%      1.24%
same tool and power, routed DEF        174 mW    0.35%      0.24%
stock OpenROAD, DEF, slow              204 mW    0.30%      0.26%
stock OpenROAD, DEF, typical           249 mW    0.33%      0.34%
sign-off (signoff-2), workload         144 mW    0.10%      0.07%
=====================================  ========  =========  =========

Feeds
-----

Sign-off's figure holds only if the SoC holds each strap at the supply along
its length. We ran three other feeds with the kit's resistances at the
typical corner and default activity (249 mW, above the workload's 144 mW):

======================================================  =========  =========
Feed                                                    VDD drop   VSS drop
======================================================  =========  =========
every strap over its whole length (as sign-off)         0.33%      0.34%
3.2 um of each strap every 100 um (TopMetal2 crossing)  0.39%      0.34%
3.2 um of each strap every 200 um                       0.53%      0.42%
only the strap ends at the north and south edges        1.14%      1.11%
======================================================  =========  =========

We therefore give the block 0.6% of the 3% limit, which covers TopMetal2
straps of each rail that cross the block at most 200 um apart with vias onto
every TopMetal1 strap of their net, at the higher current of default
activity. The SoC's grid, bumps and package keep 2.4%. The integration notes
state this. A block fed only at its edges would take 1.2%.

Not checked: current density (the kit's DCCURRENTDENSITY) in the grid, and
the drop inside the SRAM macros, which are the kit's black boxes.
