name,figure,value
xbar_core,bench_cycles,5454
xbar_core,bench_latency_cycles,15
xbar_core,bench_latency_min_cycles,12
xbar_core,bench_throughput,0.99
xbar_core,cell_area_um2,3203.49
xbar_core,core_area_um2,89588.3
xbar_core,die_area_um2,91237
xbar_core,excepted_endpoints,3926
xbar_core,exceptions,7
xbar_core,hold_slack_ns,0.009801
xbar_core,max_delays_ns,7.636
xbar_core,own_power_mw,12.9989
xbar_core,period_ns,0.909
xbar_core,power_mw,324.071
xbar_core,setup_slack_ns,0.037626
xbar_core,synth_cells,17263
xbar_core,timed_endpoints,25862
xbar_core,wire_length_um,408425
xbar_group,bench_cycles,5454
xbar_group,bench_latency_cycles,15
xbar_group,bench_latency_min_cycles,12
xbar_group,bench_throughput,0.99
xbar_group,cell_area_um2,3021.11
xbar_group,core_area_um2,16749.3
xbar_group,die_area_um2,17315.4
xbar_group,excepted_endpoints,0
xbar_group,exceptions,3
xbar_group,hold_slack_ns,0.008563
xbar_group,period_ns,0.909
xbar_group,power_mw,77.768
xbar_group,setup_slack_ns,0.064222
xbar_group,synth_cells,15800
xbar_group,timed_endpoints,25654
xbar_group,wire_length_um,212046
