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
pdoa-compact,bench_lanes,4
pdoa-compact,bench_latency_cycles,302
pdoa-compact,bench_samples_per_cycle,1
pdoa-compact,cell_area_um2,5344.33
pdoa-compact,core_area_um2,15769.7
pdoa-compact,die_area_um2,16880.1
pdoa-compact,excepted_endpoints,1296
pdoa-compact,exceptions,10
pdoa-compact,hold_slack_ns,0.01241
pdoa-compact,max_delays_ns,1
pdoa-compact,period_ns,1
pdoa-compact,power_mw,34.2048
pdoa-compact,result_latency_margin,-34
pdoa-compact,setup_slack_ns,0.026824
pdoa-compact,synth_cells,30449
pdoa-compact,timed_endpoints,27120
pdoa-compact,wire_length_um,176906
pdoa-compact-eco,bench_lanes,4
pdoa-compact-eco,bench_latency_cycles,302
pdoa-compact-eco,bench_samples_per_cycle,1
pdoa-compact-eco,cell_area_um2,5344.33
pdoa-compact-eco,core_area_um2,15769.7
pdoa-compact-eco,die_area_um2,16880.1
pdoa-compact-eco,excepted_endpoints,1296
pdoa-compact-eco,exceptions,10
pdoa-compact-eco,hold_slack_ns,0.012498
pdoa-compact-eco,max_delays_ns,1
pdoa-compact-eco,period_ns,1
pdoa-compact-eco,power_mw,34.1507
pdoa-compact-eco,result_latency_margin,-34
pdoa-compact-eco,setup_slack_ns,0.020862
pdoa-compact-eco,synth_cells,30449
pdoa-compact-eco,timed_endpoints,27120
pdoa-compact-eco,wire_length_um,176906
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
pdoa-lp,bench_lanes,4
pdoa-lp,bench_latency_cycles,302
pdoa-lp,bench_samples_per_cycle,1
pdoa-lp,cell_area_um2,5340.92
pdoa-lp,core_area_um2,21253.2
pdoa-lp,die_area_um2,22539.3
pdoa-lp,excepted_endpoints,1296
pdoa-lp,exceptions,10
pdoa-lp,hold_slack_ns,0.013021
pdoa-lp,max_delays_ns,1
pdoa-lp,period_ns,1
pdoa-lp,power_mw,14.7147
pdoa-lp,result_latency_margin,-34
pdoa-lp,setup_slack_ns,0.041314
pdoa-lp,synth_cells,30228
pdoa-lp,timed_endpoints,27242
pdoa-lp,wire_length_um,186944
pdoa-lp-eco,bench_lanes,4
pdoa-lp-eco,bench_latency_cycles,302
pdoa-lp-eco,bench_samples_per_cycle,1
pdoa-lp-eco,cell_area_um2,5340.92
pdoa-lp-eco,core_area_um2,21253.2
pdoa-lp-eco,die_area_um2,22539.3
pdoa-lp-eco,excepted_endpoints,1296
pdoa-lp-eco,exceptions,10
pdoa-lp-eco,hold_slack_ns,0.013041
pdoa-lp-eco,max_delays_ns,1
pdoa-lp-eco,period_ns,1
pdoa-lp-eco,power_mw,14.6763
pdoa-lp-eco,result_latency_margin,-34
pdoa-lp-eco,setup_slack_ns,0.021608
pdoa-lp-eco,synth_cells,30228
pdoa-lp-eco,timed_endpoints,27242
pdoa-lp-eco,wire_length_um,186944
pdoa-metal-eco,bench_lanes,4
pdoa-metal-eco,bench_latency_cycles,302
pdoa-metal-eco,bench_samples_per_cycle,1
pdoa-metal-eco,cell_area_um2,5332.52
pdoa-metal-eco,core_area_um2,21253.2
pdoa-metal-eco,die_area_um2,22539.3
pdoa-metal-eco,excepted_endpoints,1296
pdoa-metal-eco,exceptions,10
pdoa-metal-eco,hold_slack_ns,0.005281
pdoa-metal-eco,max_delays_ns,1
pdoa-metal-eco,period_ns,1
pdoa-metal-eco,power_mw,34.2636
pdoa-metal-eco,result_latency_margin,-34
pdoa-metal-eco,setup_slack_ns,0.020049
pdoa-metal-eco,synth_cells,30147
pdoa-metal-eco,timed_endpoints,27220
pdoa-metal-eco,wire_length_um,184450
pdoa-spare,bench_lanes,4
pdoa-spare,bench_latency_cycles,302
pdoa-spare,bench_samples_per_cycle,1
pdoa-spare,cell_area_um2,5332.52
pdoa-spare,core_area_um2,21253.2
pdoa-spare,die_area_um2,22539.3
pdoa-spare,excepted_endpoints,1296
pdoa-spare,exceptions,10
pdoa-spare,hold_slack_ns,0.006279
pdoa-spare,max_delays_ns,1
pdoa-spare,period_ns,1
pdoa-spare,power_mw,34.263
pdoa-spare,result_latency_margin,-34
pdoa-spare,setup_slack_ns,0.020081
pdoa-spare,synth_cells,30399
pdoa-spare,timed_endpoints,27216
pdoa-spare,wire_length_um,184059
pdoa-status-eco,bench_lanes,4
pdoa-status-eco,bench_latency_cycles,302
pdoa-status-eco,bench_samples_per_cycle,1
pdoa-status-eco,cell_area_um2,5279.51
pdoa-status-eco,core_area_um2,21253.2
pdoa-status-eco,die_area_um2,22539.3
pdoa-status-eco,excepted_endpoints,1296
pdoa-status-eco,exceptions,10
pdoa-status-eco,hold_slack_ns,0.005009
pdoa-status-eco,max_delays_ns,1
pdoa-status-eco,period_ns,1
pdoa-status-eco,power_mw,34.1834
pdoa-status-eco,result_latency_margin,-34
pdoa-status-eco,setup_slack_ns,0.020131
pdoa-status-eco,synth_cells,30399
pdoa-status-eco,timed_endpoints,27144
pdoa-status-eco,wire_length_um,181653
