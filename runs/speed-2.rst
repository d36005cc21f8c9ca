speed-2: release 1.3's layout trials
====================================

Release 1.3 is synthesized at 7.5 ns and laid out anew on release 1.0's
floorplan with release 1.2's gate merge and tree settings (``flow/133``).
Run speed-1 left two things to settle in the layout: a read lead of about
0.85 ns over each read register for the SRAMs, and the mean ``clk``
arrival, which must stay within 50 ps of release 1.1's (1.687 ns slow and
0.752 ns fast, run signoff-5). Each trial below ran the whole layout (``make
r133-layout`` in a folder of its own) and sign-off's timing and clock checks
on it (``signoff run ... --only timing,clocks``, with the configuration's
files pointed at the trial). Slack is sign-off's worst at the slow corner in
function, hold its worst over the corners, and the arrival is sign-off's mean
``clk`` arrival over the registers (``clock_arrival_clk_func_*``).

Trials
------

=====  ===============================================  ========  =======  ===============  ========================
trial  change against the trial before                  setup ns  hold ns  arrival ns       result
                                                                           slow / fast
=====  ===============================================  ========  =======  ===============  ========================
t1     first netlist; SRAM chains aimed at 1.0 ns,      -0.291    n/a      not measured     five SRAMs' reads miss
       a buffer every 600 um; root buffer sized up
t2     later clocks on read registers short of          -0.067    +0.077   1.732 / 0.824    front RAM 1 misses
       0.95 ns
t3     a chain buffer every 1000 um                     +0.026    +0.070   1.717 / 0.814    fast arrival 12 ps over
t4     t3 with non-default rules on every tree level    +0.015    +0.086   1.727 / 0.824    worse, dropped
t5     t3 with at most 500 um between tree buffers      n/a       n/a      n/a              tree latency 2.15 to
                                                                                            2.30 ns, stopped
t6     t3 with the tree built under 9.0 ns              -0.021    +0.065   1.745 / 0.810    worse, dropped
t9     t3 with the first two tree levels moved          +0.016    +0.070   1.661 / 0.762    within the window
t10    t3 with the first level moved                    +0.021    +0.073   1.706 / 0.799    fast arrival 3 ps under
                                                                                            its bound
t11    t9 with read registers aimed at 1.05 ns          +0.022    +0.079   1.657 / 0.757    fanout 35 over 32
t13    new netlist; root chain step, two levels moved   -0.061    +0.067   1.728 / 0.790    stage 0 RAM A reads miss
t14    new netlist; root chain step, no moves           +0.012    +0.064   1.782 / 0.806    arrival over the window
t15    new netlist; root chain step, three levels       -0.187    +0.062   1.657 / 0.748    front RAM 1 reads miss
       moved
t16    t15 with up to four read-delay buffers a leaf    +0.024    +0.080   1.670 / 0.757    met
t17    t16 with read registers aimed at 1.15 ns         +0.044    +0.054   1.661 / 0.754    met; release 1.3
=====  ===============================================  ========  =======  ===============  ========================

Release 1.3 is t17: the settings of ``flow/133/config.mk`` (a chain buffer
every 1000 um, SRAM chains aimed at 1.0 ns and read registers at 1.15 ns over
the register mean, three tree levels moved). Its setup slack is set by the
front RAM 1's reads (+0.044 ns), whose chain can't come earlier than 0.55 ns
ahead of the register mean and whose read registers take the most buffers.

The SRAM reads
--------------

On the first netlist the tree builder joins far branches in twos from the
clock pin on (``CTS-0995 The tree is deep``), and the SRAM chains hang from
its upper levels. With a buffer every 600 um, five SRAMs could not reach
their lead (t1: lead over the register mean of 0.50 to 0.73 ns for the front
pair, stage 0 RAM A and stage 3). A buffer every 1000 um took out a stage on
the long chains, and later clocks on the registers that read an SRAM
(``flow/133/read_delay.tcl``) cover the rest (t2, t3). Those registers'
paths onward kept +0.86 ns or more at 7.5 ns (run speed-1), so they can lose
what their SRAM cannot gain.

Clock arrival
-------------

With the SRAMs' leads met, t3 arrived at 1.717 ns slow, within the window,
but at 0.814 ns fast, 12 ps over it. Sizing up the root buffer had moved the
slow corner 160 ps and the fast one only 48 ps, so a change to the tree's
cells could not bring the fast corner in without taking the slow one out.
We split each register's arrival into the delays of the tree's cells and of
its wires (``make clock-split``, ``scripts/clock_split.tcl``: an OpenSTA
session on sign-off's parasitics that walks each register's clock path back
to the port). The t3 figures came from an earlier form of the same script on
t3's layout, which was not kept; the script gives release 1.2's figures
again to the picosecond, and release 1.3's are those of the final layout.

=====================  =====  =====  =====  =====  =====  =====
mean over registers    1.2    t3     1.3    1.2    t3     1.3
                       slow   slow   slow   fast   fast   fast
=====================  =====  =====  =====  =====  =====  =====
arrival ns             1.702  1.716  1.661  0.757  0.814  0.754
cells ns               1.501  1.464  1.462  0.595  0.609  0.591
wires ns               0.201  0.253  0.199  0.162  0.205  0.163
wire into depth 2 ns   0.029  0.076  0.047
=====================  =====  =====  =====  =====  =====  =====

The 50 ps of extra wire sit on the nets from the first tree level to the
second, which run about a millimetre from buffers placed next to their
drivers. Moving each buffer of the first levels to the middle between its
driver and the centre of its loads (``flow/133/trunk.tcl``) splits those
wires in two, which gains as much at the fast corner as at the slow one (t9:
-56 ps slow, -52 ps fast). Wider wires on every level (t4) and more buffers
in the tree (t5) made the arrival worse.

Fanout
------

The layout of t11 met setup, hold and the window, but the routed netlist's
fanout check failed: 11 stage registers, the multiplier operands of the
reciprocal square root, drive 33 to 35 loads against the limit of 32
(release 1.2: 30). The netlist from synthesis had them already. Synthesis
saw the SRAM reads miss 7.5 ns with ideal clocks and built every path for
speed. Other seeds, an area goal and a higher effort left 34 to 38 loads.
Timing the SRAMs with the layout's lead of 1.0 ns in synthesis
(``set_clock_latency -1.0`` on their clock pins, in release 1.3's synthesis
script) gave 30 loads and an estimated +0.15 ns.

On the new netlist the tree builder takes the clock from the pin to the core
through a chain of single buffers, as in release 1.2, and then joins the
branches in twos. The trunk step therefore takes the chain's middle buffer
out as release 1.2 does, sizes the root, and moves the buffers of the first
levels below it.

What was not run
----------------

The trials ran sign-off's timing and clock checks only. Power, the routed
checks and the rest of sign-off ran on the final layout alone (run
signoff-7). Trials t7, t8 (the tree built with both modes loaded) and t12
(the new netlist without the chain step) were stopped or lost to a full disk
before sign-off and are not in the table.
