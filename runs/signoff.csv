name,figure,value
mcr_slice,bench_copy_rate,8
mcr_slice,bench_copy_rate_random,6.751
mcr_slice,bench_cycles,5636
mcr_slice,bench_repeat_rate,8
mcr_slice,cell_area_um2,6346.37
mcr_slice,core_area_um2,13298.8
mcr_slice,die_area_um2,14110.2
mcr_slice,excepted_endpoints,0
mcr_slice,exceptions,2
mcr_slice,hold_slack_ns,0.001735
mcr_slice,period_ns,0.909
mcr_slice,power_mw,84.525
mcr_slice,setup_slack_ns,0.008389
mcr_slice,synth_cells,39540
mcr_slice,timed_endpoints,28152
mcr_slice,wire_length_um,404164
mcr_top,bench_copy_rate,8
mcr_top,bench_copy_rate_random,6.751
mcr_top,bench_cycles,5636
mcr_top,bench_repeat_rate,8
mcr_top,cell_area_um2,3608.71
mcr_top,core_area_um2,230407
mcr_top,die_area_um2,232671
mcr_top,excepted_endpoints,48
mcr_top,exceptions,5
mcr_top,hold_slack_ns,0.011847
mcr_top,period_ns,0.909
mcr_top,power_mw,526.604
mcr_top,setup_slack_ns,0.021237
mcr_top,synth_cells,14907
mcr_top,timed_endpoints,29484
mcr_top,wire_length_um,862043
