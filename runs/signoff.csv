name,figure,value
smp_tile,bench_cycles,11370
smp_tile,bench_group_cycles,129
smp_tile,bench_hidden_size,256
smp_tile,bench_latency_cycles,186
smp_tile,cell_area_um2,4479.37
smp_tile,core_area_um2,6784.95
smp_tile,die_area_um2,7151.76
smp_tile,excepted_endpoints,0
smp_tile,exceptions,1
smp_tile,hold_slack_ns,0.009039
smp_tile,period_ns,1.111
smp_tile,power_mw,7.34412
smp_tile,setup_slack_ns,0.015848
smp_tile,synth_cells,30804
smp_tile,timed_endpoints,20248
smp_tile,wire_length_um,131696
smp_top,bench_cycles,11370
smp_top,bench_group_cycles,129
smp_top,bench_hidden_size,256
smp_top,bench_latency_cycles,186
smp_top,cell_area_um2,6861.7
smp_top,core_area_um2,222294
smp_top,die_area_um2,222301
smp_top,excepted_endpoints,128
smp_top,exceptions,2
smp_top,group_overhead_cycles,1
smp_top,hold_slack_ns,0.011911
smp_top,period_ns,1.111
smp_top,power_mw,181.394
smp_top,setup_slack_ns,0.016535
smp_top,synth_cells,30954
smp_top,timed_endpoints,41910
smp_top,wire_length_um,1.09561e+06
