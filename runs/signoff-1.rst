signoff-1: first whole sign-off run
===================================

We ran ``signoff run signoff/nuc.toml -j 8`` on the routed layout of commit
38f2c03 (RTL of commit 94308e5, both modes, the slow, typical and fast
corners). A first attempt on commit 5783361 stopped in the logic checks: the
buffers of the SRAM clock chains had the names of their output nets, and the
sign-off netlist reader refuses that. Commit 38f2c03 names them apart, and the
layout was built again before this run.

Verdict
-------

The run did not pass. Every check passed except these:

=========  =======================================================  ================================================
Check      Report                                                   Diagnosis and fix
=========  =======================================================  ================================================
structure  ``fail latch: 1 latches not listed ...:``                chain 15's lockup latch, which the scan stitch
           ``scan_lockup_15_0``                                     adds where the pclk flops hand on to clk flops;
                                                                    now listed under ``[[allow]]`` (commit 374af67)
crossings  ``fail other/u_apb.*: u_apb.*, scan_out: matches no``    an entry written for a chain that ends on pclk
           ``crossing that an earlier entry has not taken``         flops, while chain 15 ends on clk flops; entry
                                                                    removed (commit 374af67)
mutants    ``fail all: 80 % (at least 85), 24 of 30 caught``        six survivors that no legal input can show,
                                                                    listed in ``signoff/pending``; open
record     no ``runs/signoff.csv`` yet                              to be written by a run with ``--record``
drc        see below                                                see below
=========  =======================================================  ================================================

The two fixes of commit 374af67 change only the sign-off configuration, not
the layout. They have not been confirmed by a second whole run.

Figures
-------

============================  ==============================================================
Figure                        Value
============================  ==============================================================
Setup slack, func             +1.163 ns slow, +2.237 ns typical, +2.799 ns fast
Hold slack, func              +0.208 ns slow, +0.130 ns typical, +0.065 ns fast
Setup and hold, shift         +19.33 ns and +0.065 ns at worst
Electrical                    19 of 19 items passed (slew, capacitance, fanout of 8)
Clock tree, clk (slow)        insertion 1.620 to 1.839 ns, skew 0.219 ns, 14,883 registers
Clock tree, clk (fast)        insertion 0.713 to 0.806 ns, skew 0.093 ns
SRAM clock lead               0.614 ns at slow, 0.268 ns at fast (``make clock-tree``)
Power, typical corner         144 mW on the bench's workload
Static IR drop                0.10% on VDD, 0.07% on VSS, fed over the 201 TopMetal1 pins
LVS                           11 of 11 items passed (SRAMs as the kit's black boxes)
Gate simulation               22 of 22 items passed, synthesized and routed netlists
Equivalence and RTL           equiv 6 of 6, rtl 7 of 7 (1,454 of 47,587 points by
                              20,000 random cycles)
Coverage                      3 of 3 items passed (lines, branches over 90%)
Routing, antenna, grid        6 of 6, 1 of 1, 7 of 7 items passed
============================  ==============================================================

Clock figures come from ``make clock-tree`` on the run's extracted SPEF files.
The IR drop is fed over all the block's TopMetal1 supply pins, as the SoC's
TopMetal2 grid will feed them. It is the block's share only.

DRC
---

The kit's main rules (front end, back end, wells) found no marker, and so did
three of the six parts of the extra rules. The other three parts of the extra
rules ran on one core each for 46 to 86 minutes without an end, and we stopped
them, so this run has no verdict for ``drc``. The extra rules are left out of
later runs (``[decks] extra_rules = false``), as a release of this size leaves
them out. Three parts of them were never completed on this layout.
