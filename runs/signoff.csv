name,figure,value
mcr_slice,bench_copy_rate,8
mcr_slice,bench_copy_rate_random,6.751
mcr_slice,bench_cycles,5636
mcr_slice,bench_repeat_rate,8
mcr_slice,cell_area_um2,6429.42
mcr_slice,core_area_um2,13298.8
mcr_slice,die_area_um2,14110.2
mcr_slice,excepted_endpoints,0
mcr_slice,exceptions,2
mcr_slice,hold_slack_ns,0.002278
mcr_slice,period_ns,0.909
mcr_slice,power_mw,84.3382
mcr_slice,setup_slack_ns,0.005061
mcr_slice,synth_cells,39540
mcr_slice,timed_endpoints,28300
mcr_slice,wire_length_um,402814
mcr_top,bench_copy_rate,8
mcr_top,bench_copy_rate_random,6.751
mcr_top,bench_cycles,5636
mcr_top,bench_repeat_rate,8
mcr_top,cell_area_um2,3759.95
mcr_top,core_area_um2,230407
mcr_top,die_area_um2,232671
mcr_top,excepted_endpoints,48
mcr_top,exceptions,5
mcr_top,hold_slack_ns,0.012067
mcr_top,period_ns,0.909
mcr_top,power_mw,526.417
mcr_top,setup_slack_ns,0.015349
mcr_top,synth_cells,14900
mcr_top,timed_endpoints,29580
mcr_top,wire_length_um,861651
