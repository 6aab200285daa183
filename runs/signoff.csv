name,figure,value
rpe_top,bench_capture_gbps,25.6
rpe_top,bench_playback_gbps,25.6
rpe_top,bench_readahead_min_level_pct,32.1
rpe_top,bench_seek_cycles_max,20
rpe_top,bench_underruns,0
rpe_top,synth_cells,86419
