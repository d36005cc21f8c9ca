lp-1: release 1.2's clock gates and tree
========================================

Release 1.2 lays release 1.1's synthesized netlist out anew on release 1.0's
floorplan, with the aim of 137 mW on the workload against release 1.1's
144.49 mW (run power-1). We judged each idea first at the clock tree stage,
with the project's estimate, and the measures that we kept on routed trials
with sign-off's power check.

Tree-stage trials
-----------------

Each trial ran the flow's clock tree stage on a placement of release 1.1's
netlist and was estimated by ``scripts/power_estimate.tcl``: typical corner,
placement parasitics, and the activity of release 1.1's sign-off run applied
by name to every register and SRAM pin, with a gate's output taking its
registers' clock activity. The estimate does not hold the logic's activity
(unnamed cells get the timer's propagated activity), so only its clock
groups are compared. On release 1.1's routed layout it gives 29.14 mW for
these groups against sign-off's 28.93 mW. The mean arrival is the flow's
figure after the tree, before routing, where release 1.0 has 1.716 and
0.827 ns.

=====  ======================================  ======  ======  =====  ======  ===============  =============
trial  gates and tree                          above   behind  gates  clock   mean arrival     worst slew at
                                               mW      mW      mW     mW      slow / fast ns   a register ps
=====  ======================================  ======  ======  =====  ======  ===============  =============
base   release 1.0's netlist and tree          14.91   8.95    6.49   30.35   1.716 / 0.827    103
v2     direct drive, trees on the roots only   12.94   0       11.50  24.44   1.817 / 0.874    1,469
v6     direct drive, gates moved, 414 copies,  14.64   0       11.73  26.37   1.923 / 0.944    1,357
       registers drawn to their gates
v8     one gate per enable net                 8.69    15.74   1.28   25.71   not kept         86
v9     one gate per enable, slew aim 140 ps    7.68    12.42   1.23   21.33   2.037 / 0.988    143
v14    gates grouped by place (24 registers)   9.44    10.59   2.48   22.51   1.829 / 0.940    144
v25    own leaf buffers behind merged gates    8.83    8.93    2.94   20.70   2.472 / 1.177    677
v43    own leaves, gates copied per 4 leaves   13.28   7.85    4.52   25.65   1.806 / 0.900    173
v21    one gate per enable, slew aim 140 ps,   8.11    12.65   1.25   22.01   1.824 / 0.877    142
       ``buf_16`` trunk, ``buf_2``/``buf_4``
       leaves
=====  ======================================  ======  ======  =====  ======  ===============  =============

Direct drive (v2, v6) leaves the gates' own nets untouched, so a gate
whose registers lie apart gives slews of over a nanosecond. Moving such gates
to the middle of their registers and copying those still over 30 fF left
127 gates over, and the copies' power ate most of the saving. Merged gates
(v8, v9, v21) cut the gates from 2,285 to 402 and the buffers above them by
half, at the cost of a second level behind the large gates. Our own leaf
buffers behind the gates (v25, v43) either gave the weak gate long wires or
needed so many gate copies that the main tree grew again. Trial v21 became
the flow of ``flow/lp``. The scripts of the trials that were left out
(direct drive with gate moves and copies, grouping by place, own leaf
buffers) are not kept in the flow, so their figures are this record's
alone.

Routed trials
-------------

The routed trials ran ``make lp-layout`` to the GDS and sign-off's power
check (``signoff run signoff/nuc_lp.toml --only power``, and the same file
pointed at the trial's DEF and GDS), and ``--only slack,clocks`` (or with
``electrical`` and ``frozen``) for timing. Clock power is the sum of the
three clock groups of ``scripts/power_breakdown.py`` on that run's instance
power.

======  ================================  ========  ========  ======  ======  ==============  =======
run     measures                          power mW  clock mW  setup   hold    clk arrival     clock
                                                              ns      ns      slow / fast ns  slew ps
======  ================================  ========  ========  ======  ======  ==============  =======
1.1     release 1.1 (signoff-5)           144.49    28.93     +0.994  +0.067  1.687 / 0.752   77
lp0     none, a new layout only           144.38    28.78     +1.053  +0.053  1.700 / 0.759   65
lpB     tree sizing alone                 146.43    31.02     +1.118  +0.054  1.842 / 0.813   94
lpA     one gate per enable net           139.87    24.14     +1.148  +0.056  1.983 / 0.875   55
lp1     one gate per enable net, sizing   135.88    20.57     +1.146  +0.041  1.789 / 0.792   88
lp2     as lp1, trunk one stage shorter   135.87    20.56     +1.147  +0.040  1.707 / 0.760   88
======  ================================  ========  ========  ======  ======  ==============  =======

A new layout of the same netlist with release 1.0's settings (lp0) draws
what release 1.1 draws, so the savings below come from the measures alone.

The tree sizing alone (lpB) costs power: the ``buf_16`` trunk with 2,300
gate sinks draws more than its small leaves save. With one gate per enable
net (lpA), the main tree has a sixth of its sinks, and the sizing then saves
another 4.0 mW (lp1). Run lp1 met the power goal but clocked the registers
102 ps later than release 1.1 at the slow corner, since a large gate's tree
has two levels where release 1.1 has one. Taking the first repeater out of
the trunk from the clock pin (lp2) brought the mean arrival to within 20 ps
of release 1.1's at the slow corner and 8 ps at the fast one, and cost
nothing in power or slack.

Release 1.2 is lp2 with the spare cells of release 1.1 added after repair
(the same placement and tree; the DEF of ``make lp-layout`` is that of this
build); its figures are those of the sign-off run of the release.

.. image:: lp-1.png
   :width: 640

The picture (``make lp-clock-picture``) shows release 1.2's 402 clock gates
and 3,226 clock buffers in red, over the die and its ten SRAMs. The gates and
their trees follow the registers of the stage columns and of the front and
output units at the ends of the strip.

.. image:: lp-1-routed.png
   :width: 640

Release 1.2's routed layout (``make lp-picture``, the build of run
signoff-6), without the power grid: the ten SRAMs in the two rows, the stage
columns between them, and the routing over the logic strip in the middle.

Structure
---------

At placement, the gate merge reports ``clock gates: 2299 gates merged into
402``. At the clock tree (``build/lp/flow/cts.log``), against release 1.0's
tree, which release 1.1 kept:

=======================================  ===========  ===========
``clk`` tree after the builder           release 1.0  release 1.2
=======================================  ===========  ===========
register sinks                           14,883       14,962
clock gates                              2,285        402
clock buffers created                    3,139        3,200
leaf buffers                             2,994        2,665
path depth in buffers                    10 to 11     9 to 11
latency before routing, slow corner      1.640 to     1.724 to
                                         1.766 ns     1.881 ns
clock wire                               377 mm       474 mm
=======================================  ===========  ===========

The trunk step then takes one repeater out, and the SRAM chains add their
own buffers. Release 1.2's tree has more buffers and wire than release 1.0's,
but 2,759 of its buffers sit behind gates and run at the gates' enabled
share of the clocks, while release 1.0's had 2,285 gates, each clocked on
every cycle, and a level of 334 ``buf_8`` to drive them.

Not checked in these trials
---------------------------

The routed trials ran no other sign-off check. The tree-stage trials judged
no timing beyond the flow's repair and the figures in the table.
