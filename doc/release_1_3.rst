Dugite-NUC release 1.3
======================

Release 1.3 is release 1.2's block as a 133 MHz grade. ``clk`` runs at
7.5 ns at the slow corner, ``pclk`` stays at 20 ns, and each port budget
keeps its share of the period (integration notes, Clocks and port budgets).
It has release 1.1's RTL and bench, and a synthesis and a layout of its own
on release 1.0's floorplan with release 1.2's clock gates and tree plan. It
drops into release 1.2's slot: the outline, ports, pins and pin order are
release 1.2's, and the mean clock arrival at the registers is within 50 ps of
release 1.1's at the slow and the fast corner. It may draw at most 170 mW on
the bench's workload. It is built from a clean checkout of the release
commit with ``make signoff``, which rebuilds releases 1.0 to 1.2 first. Runs
speed-1 and speed-2 give the analysis and the layout trials.

What changed from release 1.2
-----------------------------

* The function, ``ID`` (0x4E55_4302) and the bench are release 1.1's. The
  bench, the gate-level run and the power check run them at 7.5 ns.
* Synthesis runs at 7.5 ns with the SRAM clock pins timed 1.0 ns early, the
  lead that the layout gives them. With ideal clocks the SRAM reads miss
  7.5 ns, synthesis builds every other path for speed, and 11 multiplier
  operand registers of the reciprocal square root drove 33 to 35 loads
  against the limit of 32 (run speed-2). With the lead, the worst register
  of the routed netlist drives 31 (run signoff-7).
* The layout has release 1.0's floorplan, power grid, pin places, unit
  regions and SRAM places, and release 1.2's gate merge, tree settings and
  780 spare cells. On this netlist the merge leaves 438 clock gates.
* After the tree builder, the trunk step takes the root chain's middle
  repeater out, as release 1.2's step does, and sizes the root buffer to
  ``buf_16`` (the builder's own choice on this netlist). It then moves the
  buffers of the three levels below the root to the middle between their
  driver and the centre of their loads (11 buffers, moved 180 to 770 um).
  This splits the millimetre wires of the first levels and brings the mean
  arrival back into its window at the fast corner.
* Each SRAM clock pin hangs on a chain of its own from an ungated branch,
  with a buffer every 1000 um at most (600 um in release 1.2), aimed at a
  lead of 1.0 ns over the register mean at the slow corner (0.6 ns in
  release 1.2).
* Where a chain falls short, the leaf nets that clock the registers taking
  that SRAM's read data get one to four ``buf_4`` in front of them, aimed at
  1.15 ns between the SRAM clock and the read register clock. The reads need
  0.83 to 0.88 ns (below), and the aim leaves room above that. In this
  layout every chain falls short, so all 412 read registers are delayed, on
  75 leaf nets by 235 buffers.
* The 16 scan chains hold 939 and 940 flip-flops, so a pattern takes 940
  shift clocks as in release 1.2.

Slack by path class
-------------------

Run speed-1 timed release 1.2's layout under the grade's limits. Release
1.3's figures come from its sign-off timing (run signoff-7), sorted by the
same scripts (``make speed-paths`` with the folders of release 1.3). Worst
slack of each class in function, setup at the slow corner and hold at the
fast corner, with the failing endpoints in brackets:

=========================  ================  =========  ==========  =========
class                      setup ns, 1.2     setup ns,  hold ns,    hold ns,
                                             1.3        1.2         1.3
=========================  ================  =========  ==========  =========
SRAM read, 1024x64 stage   -0.357 (390)      +0.124     +2.166      +1.941
SRAM read, 1024x32 front   -0.233 (22)       +0.044     +2.251      +1.993
SRAM address in            +6.125            +5.978     +0.080      +0.085
SRAM data in               +5.851            +5.807     +0.068      +0.054
SRAM enables in            +5.282            +5.124     +0.172      +0.108
clock-gate enable          +0.410            +0.872     +0.203      +0.223
reset, recovery            +1.556            +2.180     +0.180      +0.126
scan chains and ports      +1.148            +1.225     +0.073      +0.086
APB, registers, crossings  +0.470            +1.239     +0.120      +0.116
pixel ports, input         +0.203            +0.863     +0.176      +0.119
stream ports, FIFOs        +0.746            +0.686     +0.153      +0.105
stage rsqrt, Newton step   -0.200 (8)        +0.474     +0.095      +0.098
stage divergence, update   -0.084 (5)        +0.743     +0.187      +0.170
stage, other logic         -0.240 (30)       +0.238     +0.094      +0.098
front end, dilation        +1.797            +1.945     +0.120      +0.102
all                        -0.357 (455)      +0.044     +0.068      +0.054
=========================  ================  =========  ==========  =========

Every class passes, and no endpoint falls into the class ``other``, so the
class rules fit release 1.3's names. The reads pass by 0.044 ns (front RAM 1)
to 0.294 ns. The stage logic, laid out for 9.0 ns in release 1.2, passes
after synthesis and repair at 7.5 ns, with +0.238 ns at the least (a product
half of stage 2's normalization). Hold is set by an SRAM data input (stage 0
RAM A, +0.054 ns). In shift, setup passes with +19.235 ns (chain 15's lockup
latch) and hold is that of the function.

The worst path is a read of front RAM 1. Beside it is release 1.2's worst
front read, from front RAM 2. The read register is clocked 0.54 ns later
and the SRAM 0.26 ns later, so the read gains 0.28 ns:

==========================  ===========  ===========
path (ns, slow corner)      release 1.2  release 1.3
==========================  ===========  ===========
SRAM clock, late            +1.112       +1.374
access, derated             +7.659       +7.653
period                      +7.500       +7.500
read register clock, early  +1.551       +2.086
uncertainty                 -0.270       -0.270
CRPR                        +0.080       +0.077
setup                       -0.322       -0.322
slack                       -0.233       +0.044
==========================  ===========  ===========

SRAM clocks and reads
---------------------

Each chain has two buffers, from the branch that the chain step chose.
Arrivals are midway between early and late at the slow corner, and lead
over mean is the SRAM clock's lead over the register mean of 1.661 ns.

==========================  =================  ===  ==========  =========
SRAM                        branch             um   SRAM clock  lead over
                                                    ns          mean ns
==========================  =================  ===  ==========  =========
u_front.u_ram1              clknet_5_1__f_clk  335  1.309       0.352
u_front.u_ram2              clknet_4_0_0_clk   985  1.100       0.561
g_stage[0].u_stage.u_ram_a  clknet_4_0_0_clk   450  1.054       0.607
g_stage[0].u_stage.u_ram_b  clknet_4_0_0_clk   325  1.035       0.627
g_stage[1].u_stage.u_ram_a  clknet_3_0_0_clk   504  0.814       0.848
g_stage[1].u_stage.u_ram_b  clknet_2_0_0_clk   521  0.589       1.072
g_stage[2].u_stage.u_ram_a  clknet_3_1_0_clk   557  0.808       0.854
g_stage[2].u_stage.u_ram_b  clknet_2_0_0_clk   505  0.588       1.073
g_stage[3].u_stage.u_ram_a  clknet_4_6_0_clk   574  1.030       0.631
g_stage[3].u_stage.u_ram_b  clknet_4_6_0_clk   404  1.011       0.651
==========================  =================  ===  ==========  =========

Only the chains of stage 1 RAM B and stage 2 RAM B, the nearest to the clock
pin, reach the 1.0 ns aim, and the front pair falls furthest short. Lead had
is the difference between the SRAM clock and the clock of its worst read
register, and lead needed the difference that gives zero slack (as derived
in run speed-1). The read registers of every SRAM are delayed:

==========================  =========  =======  ========  ========  ======  ======  ======
SRAM                        leaf nets  delay    register  lead had  lead    slack   slack
                                       buffers  clock ns  ns        needed  ns,     ns,
                                                                    ns      1.2     1.3
==========================  =========  =======  ========  ========  ======  ======  ======
u_front.u_ram1              4          16       2.195     0.886     0.843   -0.230  +0.044
u_front.u_ram2              1          4        2.215     1.115     0.834   -0.233  +0.280
g_stage[0].u_stage.u_ram_a  11         44       2.068     1.014     0.868   -0.140  +0.146
g_stage[0].u_stage.u_ram_b  7          22       2.043     1.008     0.845   -0.135  +0.163
g_stage[1].u_stage.u_ram_a  12         36       1.874     1.060     0.849   -0.300  +0.211
g_stage[1].u_stage.u_ram_b  7          14       1.735     1.146     0.853   -0.240  +0.293
g_stage[2].u_stage.u_ram_a  11         33       1.880     1.073     0.878   -0.357  +0.195
g_stage[2].u_stage.u_ram_b  8          16       1.735     1.147     0.854   -0.302  +0.294
g_stage[3].u_stage.u_ram_a  10         38       2.061     1.031     0.858   -0.257  +0.173
g_stage[3].u_stage.u_ram_b  4          12       1.977     0.966     0.842   -0.303  +0.124
==========================  =========  =======  ========  ========  ======  ======  ======

The front RAM 1 registers take the full four buffers and still fall 0.26 ns
short of the 1.15 ns aim, which is why that SRAM sets the block's setup
slack. The paths that start at the read registers keep +0.903 ns or more at
7.5 ns. Over all ten SRAMs, the clock pins lead the register mean by
0.728 ns at the slow corner and 0.326 ns at the fast one (the clock-tree
report), and the read registers widen the span of register arrivals to 1.468
to 2.215 ns at the slow corner.

Power by group
--------------

Every column comes from sign-off's instance power, measured the same way:
typical corner, functional mode, the whole ``test=workload`` run at the
clocks given. Release 1.2 at 9.0 ns is run signoff-6 (as in *Dugite-NUC
release 1.2*), release 1.2 at 7.5 ns is sign-off's power check with run
speed-1's configuration on release 1.2's layout, and release 1.3 is run
signoff-7. The groups are sums by ``scripts/power_breakdown.py``.

==========================  ===========  ===========  ===========
group (mW)                  release 1.2  release 1.2  release 1.3
                            9.0 ns       7.5 ns       7.5 ns
==========================  ===========  ===========  ===========
registers                   54.37        65.17        65.00
SRAMs                       47.37        56.79        56.79
clock buffers above gates   7.52         9.02         11.26
clock buffers behind gates  11.76        14.10        11.86
clock gates                 1.28         1.54         1.64
hold buffers                0.22         0.27         0.29
repair buffers              2.11         2.52         2.28
logic                       11.27        13.48        13.60
total                       135.91       162.89       162.72
==========================  ===========  ===========  ===========

At 7.5 ns release 1.2's layout draws 162.89 mW, 20% more than at 9.0 ns,
which is the ratio of the clocks. Release 1.3 draws 162.72 mW, 0.17 mW less
than release 1.2 at the same clock and 7.28 mW under its goal. Its clock
network (buffers and gates) takes 24.76 mW against release 1.2's 24.66 mW.
Above the gates it draws 2.24 mW more, of which 1.65 mW are the 235
read-delay buffers and 0.42 mW the 20 SRAM chain buffers. Behind the gates it
draws 2.24 mW less, with 438 gates on its own netlist against 402.
Registers, SRAMs and logic draw what release 1.2 draws at 7.5 ns.

Clock arrival and timing
------------------------

==================================  ===========  ===========  ===========  ==============
figure                              release 1.1  release 1.2  release 1.3  window for 1.3
==================================  ===========  ===========  ===========  ==============
mean ``clk`` arrival, slow corner   1.687 ns     1.702 ns     1.661 ns     1.637 to 1.737
mean ``clk`` arrival, fast corner   0.752 ns     0.758 ns     0.754 ns     0.702 to 0.802
port registers' mean, slow corner   1.677 ns     1.683 ns     1.699 ns     1.627 to 1.727
port registers' mean, fast corner   0.760 ns     0.774 ns     0.802 ns     0.710 to 0.810
clock period, slow corner           9.0 ns       9.0 ns       7.5 ns
setup slack, slow corner            +0.994 ns    +1.143 ns    +0.044 ns
hold slack                          +0.067 ns    +0.068 ns    +0.054 ns
clock-pin slew at typical           77 ps        88 ps        86 ps
port skew of ``clk``, slow corner   0.447 ns     0.100 ns     0.102 ns
==================================  ===========  ===========  ===========  ==============

Releases 1.1 and 1.2 are run signoff-6, release 1.3 run signoff-7. The port
registers' means come from the clock-tree reports of the same runs (``make
eco-clock-tree``, ``make lp-clock-tree``, ``make r133-clock-tree``). The
mean over all registers is 26 ps under release 1.1's at the slow corner and
2 ps over at the fast one. The port registers come out 22 ps and 42 ps over
release 1.1's, so the fast corner keeps only 8 ps inside its window.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - make target
   * - layout, merged and filled
     - ``build/133/views/nuc.gds``
     - ``r133-views`` (from ``r133-layout``)
   * - LEF abstract
     - ``build/133/views/nuc.lef``, committed as ``views/133/nuc.lef``
     - ``r133-views``
   * - Liberty, slow and fast corners
     - ``build/133/views/nuc_slow_1p08V_125C.lib``,
       ``build/133/views/nuc_fast_1p32V_m40C.lib``, committed under
       ``views/133/``
     - ``r133-views``
   * - routed netlist, without and with physical-only cells
     - ``build/133/views/nuc.v``, ``build/133/views/nuc_physical.v``
     - ``r133-views``
   * - SPEF of each corner, SDC of each mode
     - ``build/133/views/``
     - ``r133-views``
   * - pin order
     - ``views/133/nuc_pins.csv`` (release 1.2's pins, the same but for the
       header line)
     - ``r133-views``
   * - sign-off report
     - ``build/signoff/nuc_133/report.json``
     - ``signoff``

What was rerun
--------------

Run signoff-7 (``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 6ea05c3) rebuilt all four releases and ran the whole sign-off of
the four configurations, ``nuc_eco1`` and ``nuc_lp`` side by side and then
``nuc`` and ``nuc_133``. The kernel stopped the ``nuc_eco1`` run for lack
of memory, because the extra DRC rules (run drc-ex-2) and a trial of CI ran
beside the first pair, and it was run again by hand in the same clone on
the same build. For release 1.3 it ran synthesis at 7.5 ns, the
layout (``make r133-layout``) and the project's checks on it:

* the equivalence proof of the routed netlist against release 1.1's RTL,
* fanout (31 loads at the worst, against the limit of 32),
* scan shift through all 16 chains (939 or 940 flip-flops each),
* TopMetal2 spacing (nothing drawn on TopMetal2),
* the floorplan check of the placed design,
* the views and their check (no fault), and the clock-tree report with the
  port registers' window,
* the four-state reset bench and the long test of three full frames, on
  release 1.1's RTL, which is release 1.3's.

The early sign-off on the placed design (``make r133-early-place``) is not
part of ``make signoff``. CI's layout lane runs it, and it passed on the same
placement in a working tree of commit 6ea05c3.

Sign-off's bench, coverage, mutant and gate-level runs of ``nuc_133`` ran
release 1.1's RTL and bench with ``clk`` at 7.5 ns.

Open and unchecked
------------------

* ``mutants`` stays open for release 1.3 as for releases 1.1 and 1.2, on its
  own ``tool:`` row (``nuc_133:mutants:all`` in ``signoff/pending``): the
  same draw, 24 of 30 caught, with the same survivors, which ``make
  eco-mutant-proofs`` proves on this RTL.
* The kit's extra DRC rules are unchecked on this layout. Sign-off's own
  release bar leaves them out above 10,000 cells. On release 1.0 their
  front-end part and their LU.c part each ran over five hours on a core of
  their own without finishing (run drc-ex-1), and sign-off runs the whole
  extra deck as one flat job on one core that writes its report only at the
  end (run drc-ex-2), so one run would take over eleven hours by estimate,
  longer than any run here is given. They are not run again. Their run on release 1.3's routed layout (``make
  r133-drc-extra``, run drc-ex-2) was stopped unfinished after 83 minutes.
* The SPEF corners scale only the capacitance (12% up at the slow corner,
  12% down at the fast one) and keep the resistance nominal, as sign-off
  builds its corners. The setup slack of +0.044 ns has not been checked
  against a corner that also scales resistance.
* The timing models drop the exceptions with ``-through`` or ``-to`` (the
  crossings' bounded delays and false hold paths), so they may be slightly
  tighter than the block (integration notes, Hand-off views).
* The trials of run speed-2 ran sign-off's timing and clock checks only.
  Power, the routed checks and the rest of sign-off ran on the final layout
  alone, in run signoff-7.
