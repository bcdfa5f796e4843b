name,figure,value
tsu,bench_node_to_request_cycles,7
tsu,bench_nodes_per_kcycle,3735.2
tsu,bench_rays_per_tile,7
tsu,bench_shift_end_ns,12720.3
tsu,bench_shift_start_ns,212.1
tsu,cell_area_um2,5471.33
tsu,core_area_um2,84789.6
tsu,die_area_um2,85009.3
tsu,excepted_endpoints,14654
tsu,exceptions,21
tsu,hold_slack_ns,0.002739
tsu,max_delays_ns,13
tsu,node_rate_per_ray,533.6
tsu,period_ns,1
tsu,power_mw,41.474
tsu,setup_slack_ns,0.006101
tsu,synth_cells,18995
tsu,timed_endpoints,71225
tsu,wire_length_um,606129
tsu_tile,bench_node_to_request_cycles,7
tsu_tile,bench_nodes_per_kcycle,3735.2
tsu_tile,bench_rays_per_tile,7
tsu_tile,bench_shift_end_ns,12720.3
tsu_tile,bench_shift_start_ns,212.1
tsu_tile,cell_area_um2,4613.27
tsu_tile,core_area_um2,7857.22
tsu_tile,die_area_um2,8049.85
tsu_tile,excepted_endpoints,12134
tsu_tile,exceptions,10
tsu_tile,hold_slack_ns,0.008028
tsu_tile,max_delays_ns,4.2
tsu_tile,period_ns,1
tsu_tile,power_mw,3.74011
tsu_tile,setup_slack_ns,0.009978
tsu_tile,synth_cells,26472
tsu_tile,timed_endpoints,47959
tsu_tile,wire_length_um,223015
