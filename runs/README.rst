Runs
====

Each run that decided something has a record in this folder. Slack is at the
slow corner in the functional mode. Before layout, WNS and TNS are the
synthesis timing with wires estimated by fan-out and no repair, and hold is
not timed.

=======  ===================  ========  ========  =========  ========  =====  ====================================
Run      Stage reached        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)
=======  ===================  ========  ========  =========  ========  =====  ====================================
synth-1  synthesis            -1.69     -749.5    not timed  none      none   1.309 cells, 2.392 SRAM
place-1  placement            0.00      0.00      not timed  none      none   1.592 cells, 2.392 SRAM
cts-1    clock tree           0.00      0.00      +0.140     none      none   1.647 cells, 2.392 SRAM
route-1  routed, GDS          0.00      0.00      +0.238     1         0      1.656 cells, 2.392 SRAM
=======  ===================  ========  ========  =========  ========  =====  ====================================
