name,figure,value
mcr_slice,bench_copy_rate,8
mcr_slice,bench_copy_rate_random,6.751
mcr_slice,bench_cycles,5636
mcr_slice,bench_repeat_rate,8
mcr_slice,cell_area_um2,6379.65
mcr_slice,core_area_um2,13298.8
mcr_slice,die_area_um2,14110.2
mcr_slice,excepted_endpoints,0
mcr_slice,exceptions,2
mcr_slice,hold_slack_ns,0.002831
mcr_slice,period_ns,0.909
mcr_slice,power_mw,84.524
mcr_slice,setup_slack_ns,0.002446
mcr_slice,synth_cells,39540
mcr_slice,timed_endpoints,28152
mcr_slice,wire_length_um,402695
mcr_top,bench_copy_rate,8
mcr_top,bench_copy_rate_random,6.751
mcr_top,bench_cycles,5636
mcr_top,bench_repeat_rate,8
mcr_top,cell_area_um2,3720.93
mcr_top,core_area_um2,230407
mcr_top,die_area_um2,232671
mcr_top,excepted_endpoints,48
mcr_top,exceptions,5
mcr_top,hold_slack_ns,0.013416
mcr_top,period_ns,0.909
mcr_top,power_mw,526.964
mcr_top,setup_slack_ns,0.014004
mcr_top,synth_cells,15006
mcr_top,timed_endpoints,29484
mcr_top,wire_length_um,867693
