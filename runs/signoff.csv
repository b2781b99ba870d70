name,figure,value
pdoa,bench_lanes,4
pdoa,bench_latency_cycles,302
pdoa,bench_samples_per_cycle,1
pdoa,cell_area_um2,5357.98
pdoa,core_area_um2,21253.2
pdoa,die_area_um2,22539.3
pdoa,excepted_endpoints,1314
pdoa,exceptions,10
pdoa,hold_slack_ns,0.011843
pdoa,max_delays_ns,1
pdoa,period_ns,1
pdoa,power_mw,34.3662
pdoa,result_latency_margin,-34
pdoa,setup_slack_ns,0.041137
pdoa,synth_cells,30894
pdoa,timed_endpoints,27622
pdoa,wire_length_um,186858
