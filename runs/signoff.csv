name,figure,value
mcr_slice,bench_balanced_rate_2,8
mcr_slice,bench_balanced_rate_4,8
mcr_slice,bench_balanced_rate_a,8
mcr_slice,bench_balanced_rate_nested,7.997
mcr_slice,bench_copy_rate,8
mcr_slice,bench_copy_rate_random,7.246
mcr_slice,bench_cycles,5622
mcr_slice,bench_repeat_rate,8
mcr_slice,cell_area_um2,6909.36
mcr_slice,core_area_um2,13658.2
mcr_slice,die_area_um2,14472
mcr_slice,excepted_endpoints,0
mcr_slice,exceptions,2
mcr_slice,hold_slack_ns,0.005279
mcr_slice,period_ns,0.909
mcr_slice,power_mw,85.5244
mcr_slice,setup_slack_ns,0.002252
mcr_slice,synth_cells,40480
mcr_slice,timed_endpoints,31304
mcr_slice,wire_length_um,456754
mcr_top,bench_balanced_rate_2,8
mcr_top,bench_balanced_rate_4,8
mcr_top,bench_balanced_rate_a,8
mcr_top,bench_balanced_rate_nested,7.997
mcr_top,bench_copy_rate,8
mcr_top,bench_copy_rate_random,7.246
mcr_top,bench_cycles,5622
mcr_top,bench_repeat_rate,8
mcr_top,cell_area_um2,3725.69
mcr_top,core_area_um2,230407
mcr_top,die_area_um2,232671
mcr_top,excepted_endpoints,48
mcr_top,exceptions,5
mcr_top,hold_slack_ns,0.015148
mcr_top,period_ns,0.909
mcr_top,power_mw,530.922
mcr_top,setup_slack_ns,0.020971
mcr_top,synth_cells,15070
mcr_top,timed_endpoints,29876
mcr_top,wire_length_um,867273
