name,figure,value
eq_part,bench_burst_cycles_h,6856
eq_part,bench_burst_cycles_n,6196
eq_part,cell_area_um2,608250
eq_part,core_area_um2,1.55187e+06
eq_part,die_area_um2,1.55187e+06
eq_part,excepted_endpoints,16
eq_part,exceptions,4
eq_part,hold_slack_ns,0.062736
eq_part,period_ns,8.0129
eq_part,power_mw,14.8917
eq_part,setup_slack_ns,0.18449
eq_part,synth_cells,34911
eq_part,timed_endpoints,40579
eq_part,wire_length_um,2.28712e+06
eq_top,bench_burst_cycles_h,6856
eq_top,bench_burst_cycles_n,6196
eq_top,cell_area_um2,498323
eq_top,core_area_um2,7.06791e+06
eq_top,die_area_um2,7.07981e+06
eq_top,excepted_endpoints,424
eq_top,exceptions,15
eq_top,hold_slack_ns,0.06419
eq_top,max_delays_ns,41.1327
eq_top,period_ns,8.0129
eq_top,power_mw,75.592
eq_top,setup_slack_ns,0.004587
eq_top,synth_cells,16274
eq_top,timed_endpoints,52529
eq_top,wire_length_um,2.53077e+06
eq_top_eco,bench_burst_cycles_h,7177
eq_top_eco,bench_burst_cycles_n,6467
eq_top_eco,cell_area_um2,511387
eq_top_eco,core_area_um2,8.32075e+06
eq_top_eco,die_area_um2,8.32075e+06
eq_top_eco,excepted_endpoints,340
eq_top_eco,exceptions,11
eq_top_eco,hold_slack_ns,0.045614
eq_top_eco,max_delays_ns,41.1327
eq_top_eco,period_ns,8.0129
eq_top_eco,power_mw,147.518
eq_top_eco,setup_slack_ns,0.082567
eq_top_eco,synth_cells,20292
eq_top_eco,timed_endpoints,48738
eq_top_eco,wire_length_um,2.46409e+06
