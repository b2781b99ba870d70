name,figure,value
pdoa,bench_lanes,4
pdoa,bench_latency_cycles,302
pdoa,bench_samples_per_cycle,1
pdoa,cell_area_um2,5273.28
pdoa,core_area_um2,21253.2
pdoa,die_area_um2,22539.3
pdoa,excepted_endpoints,1296
pdoa,exceptions,10
pdoa,hold_slack_ns,0.005295
pdoa,max_delays_ns,1
pdoa,period_ns,1
pdoa,power_mw,34.2048
pdoa,result_latency_margin,-34
pdoa,setup_slack_ns,0.032467
pdoa,synth_cells,30125
pdoa,timed_endpoints,27120
pdoa,wire_length_um,180734
pdoa-eco,bench_lanes,4
pdoa-eco,bench_latency_cycles,302
pdoa-eco,bench_samples_per_cycle,1
pdoa-eco,cell_area_um2,5273.28
pdoa-eco,core_area_um2,21253.2
pdoa-eco,die_area_um2,22539.3
pdoa-eco,excepted_endpoints,1296
pdoa-eco,exceptions,10
pdoa-eco,hold_slack_ns,0.00518
pdoa-eco,max_delays_ns,1
pdoa-eco,period_ns,1
pdoa-eco,power_mw,34.1661
pdoa-eco,result_latency_margin,-34
pdoa-eco,setup_slack_ns,0.020134
pdoa-eco,synth_cells,30125
pdoa-eco,timed_endpoints,27120
pdoa-eco,wire_length_um,180734
