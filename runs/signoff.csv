name,figure,value
noc_mem,bench_fabric_injection_cycles,15.2
noc_mem,bench_idle_hop_cycles,5
noc_mem,bench_router_flits_per_cycle,3.999
noc_mem,bench_traffic_from_ns,5228.5
noc_mem,bench_workload_from_ns,6633.5
noc_mem,bench_workload_to_ns,8633.5
noc_mem,cell_area_um2,7286.7
noc_mem,core_area_um2,14867.9
noc_mem,die_area_um2,15434.5
noc_mem,excepted_endpoints,4640
noc_mem,exceptions,19
noc_mem,hold_slack_ns,0.008396
noc_mem,max_delays_ns,12.25
noc_mem,period_ns,1
noc_mem,power_mw,28.948
noc_mem,setup_slack_ns,0.023802
noc_mem,synth_cells,24908
noc_mem,timed_endpoints,71944
noc_mem,wire_length_um,325930
noc_mem-eco,bench_fabric_injection_cycles,15.2
noc_mem-eco,bench_idle_hop_cycles,5
noc_mem-eco,bench_router_flits_per_cycle,3.999
noc_mem-eco,bench_traffic_from_ns,5228.5
noc_mem-eco,bench_workload_from_ns,6633.5
noc_mem-eco,bench_workload_to_ns,8633.5
noc_mem-eco,cell_area_um2,7287.8
noc_mem-eco,core_area_um2,14867.9
noc_mem-eco,die_area_um2,15434.5
noc_mem-eco,excepted_endpoints,4640
noc_mem-eco,exceptions,19
noc_mem-eco,hold_slack_ns,0.005019
noc_mem-eco,max_delays_ns,12.25
noc_mem-eco,period_ns,1
noc_mem-eco,power_mw,28.9487
noc_mem-eco,setup_slack_ns,0.025625
noc_mem-eco,synth_cells,24908
noc_mem-eco,timed_endpoints,71944
noc_mem-eco,wire_length_um,325945
noc_router,bench_cycles,7463
noc_router,bench_router_link_flits_per_cycle,3
noc_router,bench_traffic_from_ns,5228.5
noc_router,cell_area_um2,7237.69
noc_router,core_area_um2,19498.4
noc_router,die_area_um2,20155.4
noc_router,excepted_endpoints,18400
noc_router,exceptions,19
noc_router,hold_slack_ns,0.005863
noc_router,max_delays_ns,13
noc_router,period_ns,1
noc_router,power_mw,60.3562
noc_router,setup_slack_ns,0.020746
noc_router,synth_cells,37288
noc_router,timed_endpoints,51752
noc_router,wire_length_um,325744
noc_router-eco,bench_cycles,7463
noc_router-eco,bench_router_link_flits_per_cycle,3
noc_router-eco,bench_traffic_from_ns,5228.5
noc_router-eco,cell_area_um2,7200.16
noc_router-eco,core_area_um2,19498.4
noc_router-eco,die_area_um2,20155.4
noc_router-eco,excepted_endpoints,18400
noc_router-eco,exceptions,19
noc_router-eco,hold_slack_ns,0.004543
noc_router-eco,max_delays_ns,13
noc_router-eco,period_ns,1
noc_router-eco,power_mw,60.2477
noc_router-eco,setup_slack_ns,0.026859
noc_router-eco,synth_cells,37197
noc_router-eco,timed_endpoints,51617
noc_router-eco,wire_length_um,322819
noc_segment,bench_fabric_injection_cycles,15.2
noc_segment,bench_idle_hop_cycles,5
noc_segment,bench_router_flits_per_cycle,3.999
noc_segment,bench_traffic_from_ns,5228.5
noc_segment,bench_workload_from_ns,6633.5
noc_segment,bench_workload_to_ns,8633.5
noc_segment,cell_area_um2,6332.62
noc_segment,core_area_um2,124482
noc_segment,die_area_um2,124755
noc_segment,excepted_endpoints,72
noc_segment,exceptions,17
noc_segment,hold_slack_ns,0.008706
noc_segment,max_delays_ns,14.25
noc_segment,period_ns,1
noc_segment,power_mw,278.995
noc_segment,setup_slack_ns,0.038811
noc_segment,synth_cells,23515
noc_segment,timed_endpoints,57112
noc_segment,wire_length_um,497875
noc_segment-eco,bench_fabric_injection_cycles,15.2
noc_segment-eco,bench_idle_hop_cycles,5
noc_segment-eco,bench_router_flits_per_cycle,3.999
noc_segment-eco,bench_traffic_from_ns,5228.5
noc_segment-eco,bench_workload_from_ns,6633.5
noc_segment-eco,bench_workload_to_ns,8633.5
noc_segment-eco,cell_area_um2,6385.33
noc_segment-eco,core_area_um2,124482
noc_segment-eco,die_area_um2,124755
noc_segment-eco,excepted_endpoints,72
noc_segment-eco,exceptions,17
noc_segment-eco,hold_slack_ns,0.003706
noc_segment-eco,max_delays_ns,14.25
noc_segment-eco,period_ns,1
noc_segment-eco,power_mw,279.026
noc_segment-eco,setup_slack_ns,0.034648
noc_segment-eco,synth_cells,23515
noc_segment-eco,timed_endpoints,57112
noc_segment-eco,wire_length_um,497937
