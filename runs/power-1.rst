power-1: where release 1.1's power goes
=======================================

Release 1.1 draws 144.49 mW on the workload (sign-off's power check of run
signoff-5: typical corner, functional mode, the whole ``test=workload`` run
at 9 ns and 20 ns). We broke that figure down from the same run's instance
power (``power/instances.tsv``), its routed layout (``layout/final.def``)
and the activity it was computed with (``activity/activity.tcl``):

::

    python3 scripts/power_breakdown.py --def SIGNOFF/layout/final.def \
        --lef CELLS.lef SRAM64.lef SRAM32.lef --instances SIGNOFF/power/instances.tsv \
        --activity SIGNOFF/activity/activity.tcl

The script traces each clock from its port through buffers and gates to the
register and SRAM pins, so a clock buffer is counted once, above the gates
or behind one. A buffer's figure holds its internal power and the switching
of the net it drives.

By group
--------

==========================  ======  ======  =====
group                       cells   mW      share
==========================  ======  ======  =====
registers                   15,034  54.55   37.8%
SRAMs                       10      47.37   32.8%
clock buffers above gates   880     14.11   9.8%
clock buffers behind gates  2,309   8.18    5.7%
clock gates                 2,298   6.64    4.6%
hold buffers                1,027   0.20    0.1%
repair buffers              8,663   2.06    1.4%
logic                       51,447  11.39   7.9%
spare cells and ties        5,116   0.00    0.0%
total                               144.49  100%
==========================  ======  ======  =====

The clock network (buffers and gates) takes 28.9 mW, a fifth of the block.

Clock tree
----------

Every gate has one buffer behind it, and the main tree above the gates has
ten levels. Per level and size (above the gates; the buffer behind a gate
is level 1 of its own tree):

===========  =====  ======  =====  ====  =======  ========================================
place        level  cell    count  mW    uW each  loads
===========  =====  ======  =====  ====  =======  ========================================
above gates  1      buf_16  1      0.03  26.6     1 buffer
above gates  2      buf_16  1      0.04  42.2     2 buffer
above gates  3      buf_16  2      0.06  31.9     5 buffer
above gates  4      buf_16  4      0.12  30.6     8 buffer
above gates  4      buf_8   1      0.01  14.3     1 buffer
above gates  5      buf_16  8      0.25  31.3     20 buffer
above gates  5      buf_8   1      0.02  19.0     3 buffer
above gates  6      buf_16  18     0.67  37.4     61 buffer
above gates  6      buf_2   2      0.01  4.4      2 buffer
above gates  6      buf_8   3      0.05  15.5     1 SRAM, 3 buffer
above gates  7      buf_16  55     1.85  33.7     321 buffer, 5 gate
above gates  7      buf_8   11     0.15  13.9     7 SRAM, 21 buffer
above gates  8      buf_16  6      0.19  32.2     9 buffer, 18 gate
above gates  8      buf_4   2      0.02  12.3     14 gate
above gates  8      buf_8   334    5.86  17.6     1 SRAM, 57 buffer, 2222 gate, 1 register
above gates  9      buf_1   1      0.00  2.8      1 buffer
above gates  9      buf_16  7      0.20  29.0     31 buffer, 9 gate
above gates  9      buf_2   1      0.01  5.3      3 buffer
above gates  9      buf_4   1      0.01  14.8     8 buffer
above gates  9      buf_8   56     1.05  18.8     1 SRAM, 310 buffer, 16 gate
above gates  10     buf_1   10     0.03  2.6      18 register
above gates  10     buf_16  13     0.37  28.2     104 register
above gates  10     buf_2   34     0.18  5.3      133 register
above gates  10     buf_4   262    2.23  8.5      9 gate, 1500 register
above gates  10     buf_8   34     0.56  16.5     12 buffer, 251 register
above gates  11     buf_2   1      0.01  5.2      3 register
above gates  11     buf_4   11     0.10  8.7      70 register
behind gate  1      buf_16  17     0.27  15.6     5 buffer, 88 register
behind gate  1      buf_2   1286   3.63  2.8      6980 register
behind gate  1      buf_4   904    3.47  3.8      6 buffer, 5276 register
behind gate  1      buf_8   88     0.75  8.5      3 buffer, 509 register
behind gate  2      buf_1   6      0.01  1.5      13 register
behind gate  2      buf_16  1      0.02  15.7     2 register
behind gate  2      buf_4   1      0.01  5.4      5 register
behind gate  2      buf_8   6      0.03  5.7      9 register
===========  =====  ======  =====  ====  =======  ========================================

The SRAM clock chains are 28 of the buffers above the gates (18 ``buf_16``
and 10 ``buf_8``, 0.50 mW).

Clock gates
-----------

Release 1.0's synthesis made 2,285 gates and the ECO 13 more, each for four
to six registers, because a gate with its single drive strength can drive
six clock pins directly. Synthesized anew, release 1.1's function has 2,299
gates on only 402 enable nets. Each gate draws its clock pin's power on every
clock, open or closed (2.9 uW), and each is a sink of the main tree. The level that drives
the gates is 334 ``buf_8`` at 18 uW each.

=======================  =====  =========  ========  =================  ============
enabled share of clocks  gates  registers  gates mW  buffers behind mW  registers mW
=======================  =====  =========  ========  =================  ============
0.00-0.05                437    2,428      0.73      0.00               0.23
0.20-0.50                158    863        0.68      0.35               1.89
0.50-0.80                1,681  9,501      5.17      7.74               41.42
0.80-1.00                17     90         0.07      0.09               0.44
=======================  =====  =========  ========  =================  ============

The enabled share is the gate output's transitions against the clock's. Most
gates open with the active lines (57% of the workload's clocks), and 437 are
nearly always closed, yet still draw 0.73 mW.

Registers and SRAMs
-------------------

==================  ======  ========  =====  =======
unit                gated   gated mW  free   free mW
==================  ======  ========  =====  =======
stages 0 to 3       10,718  40.61     1,390  6.89
u_rd_stream         668     2.59      79     0.41
u_front             286     0.26      432    2.29
u_pix_in            165     0.21      106    0.55
u_out               687     0.29      22     0.10
u_regs, u_apb       358     0.01      49     0.23
reset synchronizer  0       0.00      2      0.01
total               12,882  43.97     2,080  10.48
==================  ======  ========  =====  =======

A gated register draws 3.4 uW against 5.0 uW for a free one. Most of a
register's power is its clock pin and its data, and the data of the stage
pipelines moves on every active clock. Both are the function's own.

The SRAMs are enabled on 54% to 64% of the clocks, which is the share of
active lines (57%). The SRAM views give the clock pin no power while
``A_MEN``, ``A_WEN`` and ``A_REN`` are low, so in blanking the SRAMs draw
nothing and their 47.37 mW is access power, which the function sets.

Hold buffers (0.20 mW) and repair buffers (2.06 mW) are small. The logic
draws 11.39 mW. Its activity comes from a run without delays, so glitches
are left out.

Causes and measures
-------------------

The power to win lies in the clock network. We took these measures; the
savings are what the breakdown above allows, before any layout was tried:

1. **One gate per enable.** 2,298 gates for 402 enable nets cost 6.64 mW of
   gate power and the 5.86 mW level of ``buf_8`` that drives them. One gate
   per enable and clock (about 400) keeps about 1.2 mW of gate power and
   leaves the main tree a sixth of its gate sinks, which would save up to
   11 mW. Behind each gate, however, the tree builder then needs a tree of
   up to 85 registers with a second level of buffers, which runs at the
   gate's enabled share and gives back a few milliwatts.
2. **Smaller leaves.** The tree builder aims at 84 ps of slew at the clock
   pins, against sign-off's limit of 150 ps at typical. It uses ``buf_4``
   to ``buf_16`` for 1,009 of the buffers behind the gates and 320 of the
   leaves of free registers. At ``buf_2`` (2.8 uW behind a gate, 5.3 uW at a
   leaf) these would save 1.6 and 1.6 mW.
3. **A shorter trunk.** This saves no power of its own: it keeps the
   insertion delay of release 1.1 once the first measure adds a level
   behind each gate.

Direct drive, a gate driving its registers with no buffer behind it, was
tried and left out. It could save at most the buffers behind the gates
(8.18 mW), but 46% of the gates sat over the load that a gate can drive
within the slew limit once placed, and the copies of gates that they then
need cost about as much as the buffers that they save (runs lp-trials).

Nothing here changes the registers, the SRAMs or the logic, so no RTL change
was needed.
