d640-route-1: the derivative routed, filled and streamed to GDS
===============================================================

We ran ``make d640-layout d640-route d640-picture`` on 8 threads from the
global routes of d640-place-1, and then
``signoff run signoff/nuc_640.toml --only slack,electrical,clocks --out
build/640/signoff-slack -j 4`` on ``build/640/layout/nuc.def``. Slack from the
flow is on its own extraction, and slack from sign-off on its extraction at
each corner with 5% derates. The routed layout is ``build/640/layout/nuc.def``
and ``build/640/layout/nuc.gds``, with the flow's ``6_final.odb``, ``.v`` and
``.def`` in ``build/640/flow``.

.. image:: d640-route-1.png

Results
-------

====================================  ====================================  ====================================
Figure                                Release 1.2 (signoff-6)               nuc_640
====================================  ====================================  ====================================
Die                                   5,052.00 x 1,258.74 um, 6.359 mm2     4,338.72 x 1,084.86 um, 4.707 mm2
Router DRC violations                 0                                     0, from 481 in the first pass
Antenna violations                    0                                     0, after 101 jumpers and 1 diode
Setup slack (sign-off)                +1.143 ns                             +1.281 ns (func, slow)
Hold slack (sign-off)                 +0.068 ns                             +0.066 ns (func and shift, fast)
Mean clk arrival, slow / fast         1.707 / 0.760 ns                      2.105 / 0.936 ns
Standard-cell area                    1.618 mm2                             1.601 mm2
Utilization, SRAMs included           not counted here                      64.6%
Clock tree and SRAM clock buffers     not counted here                      3,139 and 31
Hold buffers                          not counted here                      881
Fill cells                            not counted here                      430,465
Wire length                           not counted here                      4.04 m (Metal2 0.90, Metal3 1.38,
                                                                            Metal4 0.59, Metal5 1.16),
                                                                            605,837 vias
IR drop, flow's estimate              0.75% VDD, 0.55% VSS                  0.68% VDD, 0.57% VSS at 169 mW
====================================  ====================================  ====================================

Sign-off passed its slack (36 of 36 items), electrical (19 of 19) and
clocks (16 of 16) checks::

    PASS  electrical   19 of 19 items passed, 284 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 463 s
    figures: period_ns=9 setup_slack_ns=1.2809 hold_slack_ns=0.065662

Timing by mode and corner
-------------------------

========  ==========  ===========  ==========
Mode      Corner      Setup slack  Hold slack
========  ==========  ===========  ==========
func      slow        +1.281 ns    +0.232 ns
func      typical     +2.263 ns    +0.172 ns
func      fast        +2.810 ns    +0.066 ns
shift     slow        +19.269 ns   +0.232 ns
shift     typical     +19.448 ns   +0.172 ns
shift     fast        +19.544 ns   +0.066 ns
========  ==========  ===========  ==========

The flow's own extraction agrees within 0.03 ns (setup +1.273 ns at slow,
hold +0.126 ns at slow and +0.092 ns at fast). The worst setup path at the
slow corner runs from ``m_axis_tready`` into a clock gate of ``u_out``,
and the worst hold at the fast corner is a chain hop inside stage 1. By path
class (``scripts/slack_classes.py`` on sign-off's timing folder), at the slow
corner for setup and the fast corner for hold:

===========================  ===========  ===========
Class                        Setup        Hold
===========================  ===========  ===========
SRAM read, stage             +2.162 ns    +1.642 ns
SRAM read, front end         +2.283 ns    +1.871 ns
SRAM address in              +7.370 ns    +0.102 ns
SRAM data in                 +7.189 ns    +0.106 ns
SRAM enables in              +6.400 ns    +0.212 ns
clock-gate enable            +1.281 ns    +0.194 ns
stream ports, FIFOs          +1.368 ns    +0.124 ns
stage rsqrt, Newton step     +1.448 ns    +0.077 ns
stage, other logic           +1.327 ns    +0.084 ns
===========================  ===========  ===========

The class labels are the script's, written for the 1024-word macros. The
reads keep over 2 ns, as the clock plan expects. The worst read is stage 3's
RAM A, whose chain reached a lead of only 0.627 ns. No path misses, so
none goes back to the RTL patch before the freeze.

Clock
-----

Clock skew over the registers is 0.193 ns, the port registers lie within
0.111 ns of the mean arrival, and the worst clock-pin slew is 86.8 ps. The
mean arrival is about 0.4 ns later than release 1.2's at the slow corner.
The tree's depth on this floorplan is the first thing to look at in closure,
because it costs clock power, while port budgets count from the mean and
lose nothing.

Runtime
-------

Detailed route 6 s, fill and GDS about 30 s, the whole ``make d640-layout``
from the floorplan 3 minutes 20 seconds on 8 threads. Sign-off's three
checks took 7 minutes 45 seconds on 4 threads.

What failed or went unchecked
-----------------------------

* Nothing failed in this run.
* Not run: the whole sign-off of nuc_640 (DRC, LVS, routing, grid, IR drop
  on the workload, power, bench on the netlists), equivalence of the routed
  netlist, the scan shift, fanout and TopMetal2 spacing checks and the
  views. The IR figures above are the flow's own estimate at its default
  activity.
