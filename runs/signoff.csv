name,figure,value
xbar_core,bench_cycles,5488
xbar_core,bench_latency_cycles,15
xbar_core,bench_latency_min_cycles,12
xbar_core,bench_throughput,0.991
xbar_core,cell_area_um2,3171.34
xbar_core,core_area_um2,87103.3
xbar_core,die_area_um2,88731.8
xbar_core,excepted_endpoints,3928
xbar_core,exceptions,9
xbar_core,hold_slack_ns,0.007322
xbar_core,max_delays_ns,7.635
xbar_core,own_power_mw,12.656
xbar_core,period_ns,0.908
xbar_core,power_mw,322.81
xbar_core,setup_slack_ns,0.02186
xbar_core,synth_cells,16315
xbar_core,timed_endpoints,25913
xbar_core,wire_length_um,406858
xbar_core_eco,bench_cycles,5488
xbar_core_eco,bench_latency_cycles,15
xbar_core_eco,bench_latency_min_cycles,12
xbar_core_eco,bench_throughput,0.991
xbar_core_eco,cell_area_um2,3250.45
xbar_core_eco,core_area_um2,89588.3
xbar_core_eco,die_area_um2,91237
xbar_core_eco,excepted_endpoints,3928
xbar_core_eco,exceptions,9
xbar_core_eco,hold_slack_ns,0.001782
xbar_core_eco,max_delays_ns,7.635
xbar_core_eco,own_power_mw,12.9167
xbar_core_eco,period_ns,0.908
xbar_core_eco,power_mw,325.372
xbar_core_eco,setup_slack_ns,0.037039
xbar_core_eco,synth_cells,17226
xbar_core_eco,timed_endpoints,25914
xbar_core_eco,wire_length_um,412099
xbar_group,bench_cycles,5488
xbar_group,bench_latency_cycles,15
xbar_group,bench_latency_min_cycles,12
xbar_group,bench_throughput,0.991
xbar_group,cell_area_um2,2821.43
xbar_group,core_area_um2,16190.1
xbar_group,die_area_um2,16746.7
xbar_group,excepted_endpoints,0
xbar_group,exceptions,5
xbar_group,hold_slack_ns,0.007532
xbar_group,period_ns,0.908
xbar_group,power_mw,77.5384
xbar_group,setup_slack_ns,0.041115
xbar_group,synth_cells,15018
xbar_group,timed_endpoints,25745
xbar_group,wire_length_um,213697
