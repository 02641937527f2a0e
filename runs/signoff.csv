name,figure,value
xbar_group,bench_cycles,5372
xbar_group,bench_latency_cycles,15
xbar_group,bench_latency_min_cycles,12
xbar_group,bench_throughput,0.991
xbar_group,cell_area_um2,3081.72
xbar_group,core_area_um2,15192.4
xbar_group,die_area_um2,17315.4
xbar_group,excepted_endpoints,0
xbar_group,exceptions,4
xbar_group,hold_slack_ns,0.004995
xbar_group,period_ns,1
xbar_group,power_mw,142.001
xbar_group,setup_slack_ns,0.036661
xbar_group,synth_cells,16779
xbar_group,timed_endpoints,21520
xbar_group,wire_length_um,214711
