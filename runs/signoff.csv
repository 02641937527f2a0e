name,figure,value
xbar_core,bench_cycles,5454
xbar_core,bench_latency_cycles,15
xbar_core,bench_latency_min_cycles,12
xbar_core,bench_throughput,0.99
xbar_core,cell_area_um2,3157.79
xbar_core,core_area_um2,89588.3
xbar_core,die_area_um2,91237
xbar_core,excepted_endpoints,3926
xbar_core,exceptions,7
xbar_core,hold_slack_ns,0.00881
xbar_core,max_delays_ns,7.7
xbar_core,own_power_mw,11.5588
xbar_core,period_ns,1
xbar_core,power_mw,303.675
xbar_core,setup_slack_ns,0.056423
xbar_core,synth_cells,16982
xbar_core,timed_endpoints,25862
xbar_core,wire_length_um,406008
xbar_group,bench_cycles,5454
xbar_group,bench_latency_cycles,15
xbar_group,bench_latency_min_cycles,12
xbar_group,bench_throughput,0.99
xbar_group,cell_area_um2,2982.53
xbar_group,core_area_um2,16749.3
xbar_group,die_area_um2,17315.4
xbar_group,excepted_endpoints,0
xbar_group,exceptions,3
xbar_group,hold_slack_ns,0.008829
xbar_group,period_ns,1
xbar_group,power_mw,73.029
xbar_group,setup_slack_ns,0.058443
xbar_group,synth_cells,15700
xbar_group,timed_endpoints,25654
xbar_group,wire_length_um,211119
