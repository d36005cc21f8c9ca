cts-1: clock trees, early SRAM clocks and repair in both modes
===============================================================

We ran ``make cts`` on a fresh placement of the netlist of RTL commit 94308e5
(70,612 cells, 14,954 registers, sha256 ``6977ebb28b86``), on 8 threads. The
tree step builds the trees of ``clk`` and ``pclk``, hangs the ten SRAM clock
pins on early branches, reads both sign-off SDCs again on the built tree and
repairs setup and hold at the slow and fast corners in both modes. Figures
from the tree step are on wires estimated from placement. Figures marked
extracted come from the sign-off parasitics of the routed layout of route-1,
read by ``make clock-tree``.

Settings
--------

* Leaves drive at most eight sinks (``-sink_clustering_size 8``), since the
  library's fanout limit of 8 binds clock nets too. The router gets a bound on
  skew of 0.2 ns, without which its tree builder spends skew on timing.
* The SRAM clock pins are taken off the clock before the tree is built
  (``flow/sram_clock_detach.tcl``) and hung on early branches afterwards
  (``flow/sram_clock_attach.tcl``).
* Repair waits until the tree stands (``SKIP_CTS_REPAIR_TIMING = 1``). The
  hook after the tree (``flow/post_cts.tcl``) sets ``clock_tree_built`` and
  reads ``constraints/nuc_func.sdc`` and ``constraints/nuc_shift.sdc`` again as
  two modes (``flow/modes.tcl``), so that port budgets count from the mean
  register arrival of the built tree.
* Setup and hold margins are 0.1 ns, the hold margin for the SRAM inputs.

Trees
-----

==========================  ======================  ======================
Figure                      clk                     pclk
==========================  ======================  ======================
Sinks                       14,883 registers        71 registers, 1 latch
Buffers                     3,139                   15
Levels                      10 to 11                3
Latency, slow, estimated    1.640 to 1.766 ns       0.495 to 0.515 ns
Skew, slow, estimated       126 ps                  20 ps
Largest slew at a register  103 ps (slow)           44 ps (slow)
Registers, slow, extracted  1.620 / 1.681 / 1.839   0.489 / 0.492 / 0.502
Registers, fast, extracted  0.713 / 0.750 / 0.806   0.205 / 0.210 / 0.216
==========================  ======================  ======================

Extracted arrivals are minimum, mean and maximum in ns, midway between early
and late. The register spread of ``clk`` is 0.219 ns at the slow corner and
0.093 ns at the fast one. Sign-off's fanout check finds no clock net above 8.

SRAM clocks
-----------

Each SRAM gets a chain of buffers of its own, from beside the driver of a
branch of ``clk`` that no clock gate follows, to 10 or 20 um in front of its
clock pin, with a buffer every 600 um at most. The branch keeps its time for
its registers, since only one buffer input joins it, and the SRAM pin sees an
edge of about 40 ps. The branch and the chain's length are chosen for an
arrival 0.6 ns before the register mean at the slow corner. A second pass
builds again the chains that missed by over 40 ps, with delays fitted to the
first pass (0.091 ns a stage and 0.288 ns a millimetre of estimated wire).

=================  ===============  =======  ==============  ==============  ==============
SRAM               Branch           Buffers  Lead, estimate  Lead, slow      Lead, fast
                                             (slow / fast)   (extracted)     (extracted)
=================  ===============  =======  ==============  ==============  ==============
stage 0 RAM A      level 4          2        0.52 / 0.21     0.64            0.28
stage 0 RAM B      level 2          3        0.66 / 0.24     0.91            0.40
stage 1 RAM A      level 4          2        0.62 / 0.30     0.63            0.29
stage 1 RAM B      level 4          2        0.61 / 0.29     0.63            0.28
stage 2 RAM A      level 4          2        0.55 / 0.25     0.62            0.28
stage 2 RAM B      level 2          6        0.60 / 0.30     0.60            0.27
stage 3 RAM A      level 3          3        0.62 / 0.27     0.70            0.30
stage 3 RAM B      level 3          3        0.64 / 0.28     0.69            0.29
front RAM 1        level 4          2        0.49 / 0.17     0.63            0.27
front RAM 2        level 4          3        0.42 / 0.15     0.54            0.23
=================  ===============  =======  ==============  ==============  ==============

Leads are in ns against the register mean of ``clk``. With extracted wires the
SRAM clock pins lead the register mean by 0.659 ns on average at the slow
corner and by 0.290 ns at the fast corner, where the kit's SRAM input hold is
up to about 1.1 and 0.4 ns. The estimate overrates long wires, so chains from
far branches come out earlier than planned (stage 0 RAM B by 0.25 ns). The
front SRAMs sit at the west end, where no early branch of the tree passes near,
and come out latest.

Constraints after the tree
--------------------------

The flow now times both sign-off modes at both corners, as four scenes, in
repair and in its reports. Function keeps ``scan_en`` and ``test_mode`` at 0 as
in sign-off. Shift adds two kinds of hold path that function does not time:

* the chains themselves, from each register's output to the scan input of the
  next, and
* paths between ``clk`` and ``pclk``, which the tester drives in phase while the
  chains shift. The bridge's held write data and address cross from ``pclk`` to
  ``clk`` registers whose functional input still has a hold check in shift.
  The ``pclk`` tree reaches its registers about 1.2 ns before ``clk`` at the
  slow corner, so these paths missed hold by up to 1.05 ns.

In a first complete run the flow read only the functional SDC with
``scan_en`` left free. That covered the chains but not the second kind, and
sign-off failed hold in shift at 28 endpoints. With both modes loaded, hold
repair after the tree covers them, and sign-off passes (route-1).

Repair
------

Before repair, at the slow corner on estimated wires, 7 endpoints missed setup
by up to 0.104 ns and 652 endpoints missed the hold margin, the worst the
shift crossings in the bridge (-0.817 ns) and then the SRAM data inputs.
Setup repair resized 2,810 cells, took out 2,304 buffers, put in 2,141 and
rebuilt 146 cones of logic. Hold repair put in 887 hold buffers.

==========  =============  =============  ==============  ==============
Scene       Setup WNS      Worst setup    Hold WNS        Worst hold
==========  =============  =============  ==============  ==============
func slow   0              +0.984 ns      0               +0.140 ns
func fast   0              +2.688 ns      0               +0.084 ns
shift slow  0              +19.314 ns     0               +0.140 ns
shift fast  0              +19.554 ns     0               +0.084 ns
==========  =============  =============  ==============  ==============

TNS is 0 in every scene. The worst setup path runs from ``s_axis_tdata[31]``
into the read stream's FIFO. The worst hold at the SRAM inputs is +0.140 ns at
slow and +0.100 ns at fast.

In the first complete run, setup repair also took out the lone buffer behind
``scan_in[15]``, and sign-off's port buffer check failed. The router now keeps
a buffer behind every port.

Runtime
-------

The stage took 64 s with at most 4.0 GB: 31 s for the trees and 31 s for the
SRAM chains and repair.

Open points
-----------

* The chains are planned on estimated wires, so their extracted leads spread
  from 0.54 to 0.91 ns at the slow corner. A tighter lead would need the
  chains tuned again on extracted wires.
* The sign-off check of clock slew at the typical corner has not been run.
