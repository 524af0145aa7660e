name,figure,value
wlr_part,bench_first_beat_latency_cycles,12.16
wlr_part,bench_link_cycles_per_8_records,21
wlr_part,cell_area_um2,3531.95
wlr_part,core_area_um2,5325.43
wlr_part,die_area_um2,5654.12
wlr_part,excepted_endpoints,3563
wlr_part,exceptions,37
wlr_part,hold_slack_ns,0.006237
wlr_part,max_delays_ns,2.839
wlr_part,period_ns,0.889
wlr_part,power_mw,3.07791
wlr_part,setup_slack_ns,0.089398
wlr_part,synth_cells,17559
wlr_part,timed_endpoints,22746
wlr_part,wire_length_um,114385
wlr_top,bench_first_beat_latency_cycles,12.16
wlr_top,bench_link_cycles_per_8_records,21
wlr_top,cell_area_um2,8131.97
wlr_top,core_area_um2,93362.4
wlr_top,die_area_um2,94735.9
wlr_top,excepted_endpoints,11096
wlr_top,exceptions,36
wlr_top,hold_slack_ns,0.010123
wlr_top,max_delays_ns,4.878
wlr_top,period_ns,0.889
wlr_top,power_mw,166.799
wlr_top,setup_slack_ns,0.003877
wlr_top,synth_cells,41271
wlr_top,timed_endpoints,42926
wlr_top,wire_length_um,1.0112e+06
