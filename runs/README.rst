Runs
====

Each run that decided something has a record in this folder. Slack is the
worst at the slow corner in the functional mode, and hold the worst over the
corners. Before layout, slack and TNS are the synthesis timing with wires
estimated by fan-out and no repair, and hold is not timed.

==============  ===================  ========  ========  =========  ========  =====  ====================================
Run             Stage reached        Slack ns  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)
==============  ===================  ========  ========  =========  ========  =====  ====================================
synth-1         synthesis            -1.69     -749.5    not timed  none      none   1.309 cells, 2.392 SRAM
place-1         placement            +0.516    0.00      not timed  none      none   1.592 cells, 2.392 SRAM
cts-1           clock tree           +0.984    0.00      +0.084     none      none   1.647 cells, 2.392 SRAM
route-1         routed, GDS          +1.220    0.00      +0.075     1         0      1.656 cells, 2.392 SRAM
signoff-1       whole sign-off       +1.163    0.00      +0.065     1         0      1.656 cells, 2.392 SRAM
signoff-2       whole sign-off       +1.163    0.00      +0.065     1         0      1.656 cells, 2.392 SRAM
ir-1            IR drop analysis     n/a       n/a       n/a        n/a       n/a    route-1's layout; drop traced
mutants-1       bench, mutants       n/a       n/a       n/a        n/a       n/a    RTL; 24 of 30 all, 19 of 20 control
signoff-3       clean checkout,      +1.163    0.00      +0.065     1         0      1.656 cells, 2.392 SRAM
                whole sign-off
drc-ex-1        extra DRC rules      n/a       n/a       n/a        n/a       0      four of six parts finished
mutants-2       bench, mutants,      n/a       n/a       n/a        n/a       n/a    RTL; 24 of 30 all, 19 of 20 control;
                proofs                                                                 survivors 2 and 16 proved equal
signoff-4       whole sign-off       +1.163    0.00      +0.065     1         0      1.656 cells, 2.392 SRAM
eco-1           ECO 1, routed, GDS   +1.051    0.00      +0.074     n/a       0      release 1.0's layout plus 2,297
                                                                                      cells, 241 removed, none moved
signoff-5       clean checkout,      +1.163    0.00      +0.065     1         0      release 1.0
                both releases        +0.994    0.00      +0.067     n/a       0      release 1.1 (ECO 1), 1.682 cells
power-1         power breakdown      n/a       n/a       n/a        n/a       n/a    release 1.1's 144.49 mW by group
lp-1            release 1.2 trials,  +1.147    0.00      +0.040     n/a       n/a    lp2: 135.87 mW, clk arrival
                routed                                                                 1.707 / 0.760 ns
signoff-6       clean checkout,      +1.163    0.00      +0.065     1         0      release 1.0
                three releases       +0.994    0.00      +0.067     n/a       0      release 1.1 (ECO 1)
                                     +1.143    0.00      +0.068     n/a       0      release 1.2, 135.91 mW, 1.618 cells
speed-1         timing at 7.5 ns     -0.357    -94.95    +0.068     n/a       n/a    release 1.2's layout; 412 SRAM reads
                                                                                      and 43 stage paths miss
speed-2         release 1.3 trials,  +0.044    0.00      +0.054     n/a       0      t17: clk arrival 1.661 / 0.754 ns
                routed
signoff-7       clean checkout,      +1.163    0.00      +0.065     1         0      release 1.0
                four releases        +0.994    0.00      +0.067     n/a       0      release 1.1 (ECO 1)
                                     +1.143    0.00      +0.068     n/a       0      release 1.2, 135.91 mW, 1.618 cells
                                     +0.044    0.00      +0.054     n/a       0      release 1.3, 162.72 mW, 1.625 cells
drc-ex-2        extra DRC rules,     n/a       n/a       n/a        n/a       0      main rules clean; extra rules
                release 1.3                                                            stopped unfinished after 83 min
signoff-8       nuc_133 recorded     +0.044    0.00      +0.054     n/a       0      release 1.3, 162.72 mW; rows of
                                                                                     runs/signoff.csv
d640-synth-1    synthesis, nuc_640   -1.80     -861.9    not timed  none      none   1.312 cells, 1.360 SRAM
d640-place-1    nuc_640 placement,   +1.209    0.00      +0.088     none      n/a    1.601 cells, 1.360 SRAM; slack
                tree, global route                                                   at global route, wires estimated
d640-route-1    nuc_640 routed, GDS  +1.281    0.00      +0.066     none      0      1.601 cells, 1.360 SRAM; sign-off
                                                                                     slack, electrical and clocks
d640-signoff-1  whole sign-off,      +1.281    0.00      +0.066     none      0      1.601 cells, 1.360 SRAM; 119.16 mW;
                nuc_640                                                              fails mutants and record
d640-signoff-2  whole sign-off,      +1.281    0.00      +0.066     none      0      figures recorded; mutants 23 of 30
                nuc_640, --record
rebuild-1       releases 1.0 to 1.3  n/a       n/a       n/a        n/a       n/a    four DEFs the same byte for byte;
                rebuilt                                                              rebuilt checks pass
signoff-9       clean checkout,      +1.163    0.00      +0.065     1         0      release 1.0
                five configurations  +0.994    0.00      +0.067     n/a       0      release 1.1 (ECO 1)
                                     +1.143    0.00      +0.068     n/a       0      release 1.2
                                     +0.044    0.00      +0.054     n/a       0      release 1.3
                                     +1.281    0.00      +0.066     none      0      nuc_640; every figure as recorded
==============  ===================  ========  ========  =========  ========  =====  ====================================
