name,figure,value
eq_part,bench_burst_cycles_h,7177
eq_part,bench_burst_cycles_n,6467
eq_part,cell_area_um2,788834
eq_part,core_area_um2,1.84296e+06
eq_part,die_area_um2,1.84296e+06
eq_part,excepted_endpoints,16
eq_part,exceptions,4
eq_part,hold_slack_ns,0.087388
eq_part,period_ns,8.0129
eq_part,power_mw,26.3011
eq_part,setup_slack_ns,0.34783
eq_part,synth_cells,46039
eq_part,timed_endpoints,54960
eq_part,wire_length_um,2.557e+06
eq_top,bench_burst_cycles_h,7177
eq_top,bench_burst_cycles_n,6467
eq_top,cell_area_um2,479419
eq_top,core_area_um2,8.37237e+06
eq_top,die_area_um2,8.37237e+06
eq_top,excepted_endpoints,340
eq_top,exceptions,10
eq_top,hold_slack_ns,0.065294
eq_top,max_delays_ns,41.1327
eq_top,period_ns,8.0129
eq_top,power_mw,137.353
eq_top,setup_slack_ns,0.512764
eq_top,synth_cells,20223
eq_top,timed_endpoints,48726
eq_top,wire_length_um,2.26721e+06
