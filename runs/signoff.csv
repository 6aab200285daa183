name,figure,value
rpe_top,bench_capture_gbps,25.6
rpe_top,bench_playback_gbps,25.6
rpe_top,bench_readahead_min_level_pct,32.1
rpe_top,bench_seek_cycles_max,24
rpe_top,bench_underruns,0
rpe_top,cell_area_um2,14423.7
rpe_top,core_area_um2,58066.2
rpe_top,die_area_um2,60197.4
rpe_top,excepted_endpoints,20152
rpe_top,exceptions,11
rpe_top,hold_slack_ns,0.001473
rpe_top,max_delays_ns,8.75
rpe_top,period_ns,1.25
rpe_top,power_mw,160.65
rpe_top,setup_slack_ns,0.010721
rpe_top,synth_cells,99654
rpe_top,timed_endpoints,99595
rpe_top,wire_length_um,870688
