name,figure,value
nuc,bench_clocks_per_1000_pixels,1000
nuc,bench_latency_clocks,5297
nuc,bench_line_period_clocks,1296
nuc,cell_area_um2,1.65578e+06
nuc,core_area_um2,6.21966e+06
nuc,die_area_um2,6.35915e+06
nuc,excepted_endpoints,142
nuc,exceptions,11
nuc,hold_slack_ns,0.065058
nuc,latency_over_five_lines_clocks,-1183
nuc,max_delays_ns,9
nuc,period_ns,9
nuc,power_mw,144.223
nuc,setup_slack_ns,1.16313
nuc,synth_cells,70602
nuc,timed_endpoints,70383
nuc,wire_length_um,4.43325e+06
nuc_133,bench_clocks_per_1000_pixels,1000
nuc_133,bench_latency_clocks,5297
nuc_133,bench_line_period_clocks,1296
nuc_133,cell_area_um2,1.62493e+06
nuc_133,core_area_um2,6.21966e+06
nuc_133,die_area_um2,6.35915e+06
nuc_133,excepted_endpoints,142
nuc_133,exceptions,11
nuc_133,hold_slack_ns,0.053874
nuc_133,latency_over_five_lines_clocks,-1183
nuc_133,max_delays_ns,7.5
nuc_133,period_ns,7.5
nuc_133,power_mw,162.72
nuc_133,setup_slack_ns,0.043708
nuc_133,synth_cells,71403
nuc_133,timed_endpoints,67084
nuc_133,wire_length_um,4.50357e+06
nuc_640,bench_clocks_per_1000_pixels,1000
nuc_640,bench_latency_clocks,2737
nuc_640,bench_line_period_clocks,656
nuc_640,cell_area_um2,1.60127e+06
nuc_640,core_area_um2,4.58709e+06
nuc_640,die_area_um2,4.7069e+06
nuc_640,excepted_endpoints,142
nuc_640,exceptions,11
nuc_640,hold_slack_ns,0.065662
nuc_640,latency_over_five_lines_clocks,-543
nuc_640,max_delays_ns,9
nuc_640,period_ns,9
nuc_640,power_mw,119.161
nuc_640,setup_slack_ns,1.28092
nuc_640,synth_cells,70633
nuc_640,timed_endpoints,66891
nuc_640,wire_length_um,4.03805e+06
nuc_eco1,bench_clocks_per_1000_pixels,1000
nuc_eco1,bench_latency_clocks,5297
nuc_eco1,bench_line_period_clocks,1296
nuc_eco1,cell_area_um2,1.68146e+06
nuc_eco1,core_area_um2,6.21966e+06
nuc_eco1,die_area_um2,6.35915e+06
nuc_eco1,excepted_endpoints,142
nuc_eco1,exceptions,11
nuc_eco1,hold_slack_ns,0.06729
nuc_eco1,latency_over_five_lines_clocks,-1183
nuc_eco1,max_delays_ns,9
nuc_eco1,period_ns,9
nuc_eco1,power_mw,144.491
nuc_eco1,setup_slack_ns,0.99416
nuc_eco1,synth_cells,70892
nuc_eco1,timed_endpoints,70804
nuc_eco1,wire_length_um,4.66168e+06
nuc_lp,bench_clocks_per_1000_pixels,1000
nuc_lp,bench_latency_clocks,5297
nuc_lp,bench_line_period_clocks,1296
nuc_lp,cell_area_um2,1.6177e+06
nuc_lp,core_area_um2,6.21966e+06
nuc_lp,die_area_um2,6.35915e+06
nuc_lp,excepted_endpoints,142
nuc_lp,exceptions,11
nuc_lp,hold_slack_ns,0.067748
nuc_lp,latency_over_five_lines_clocks,-1183
nuc_lp,max_delays_ns,9
nuc_lp,period_ns,9
nuc_lp,power_mw,135.906
nuc_lp,setup_slack_ns,1.143
nuc_lp,synth_cells,70892
nuc_lp,timed_endpoints,67012
nuc_lp,wire_length_um,4.55094e+06
