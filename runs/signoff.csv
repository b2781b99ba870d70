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
pdoa-eco,bench_lanes,4
pdoa-eco,bench_latency_cycles,302
pdoa-eco,bench_samples_per_cycle,1
pdoa-eco,cell_area_um2,5357.98
pdoa-eco,core_area_um2,21253.2
pdoa-eco,die_area_um2,22539.3
pdoa-eco,excepted_endpoints,1314
pdoa-eco,exceptions,10
pdoa-eco,hold_slack_ns,0.014042
pdoa-eco,max_delays_ns,1
pdoa-eco,period_ns,1
pdoa-eco,power_mw,34.3268
pdoa-eco,result_latency_margin,-34
pdoa-eco,setup_slack_ns,0.01937
pdoa-eco,synth_cells,30894
pdoa-eco,timed_endpoints,27622
pdoa-eco,wire_length_um,186858
