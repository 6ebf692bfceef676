name,figure,value
cmp_lane,bench_cycles,826
cmp_lane,bench_lane_flush_edges,14
cmp_lane,cell_area_um2,2495.15
cmp_lane,core_area_um2,10238.7
cmp_lane,die_area_um2,10238.7
cmp_lane,excepted_endpoints,0
cmp_lane,exceptions,2
cmp_lane,hold_slack_ns,0.013077
cmp_lane,period_ns,0.909
cmp_lane,power_mw,52.8874
cmp_lane,setup_slack_ns,0.04021
cmp_lane,synth_cells,12999
cmp_lane,timed_endpoints,25919
cmp_lane,wire_length_um,102055
surabaya_cmp,bench_cycles,9515
surabaya_cmp,bench_data_end_ns,12866
surabaya_cmp,bench_data_start_ns,9376
surabaya_cmp,bench_fields_per_kcycle,533
surabaya_cmp,bench_latency_lane0,23
surabaya_cmp,bench_latency_lane1,43
surabaya_cmp,bench_latency_lane2,23
surabaya_cmp,bench_latency_lane3,53
surabaya_cmp,bench_one_record_fields_per_kcycle,526
surabaya_cmp,bench_one_record_steady_fields_per_kcycle,536
surabaya_cmp,cell_area_um2,3694.67
surabaya_cmp,core_area_um2,64593.4
surabaya_cmp,die_area_um2,64593.4
surabaya_cmp,excepted_endpoints,168
surabaya_cmp,exceptions,25
surabaya_cmp,hold_slack_ns,0.012369
surabaya_cmp,max_delays_ns,3.727
surabaya_cmp,period_ns,10
surabaya_cmp,power_mw,223.655
surabaya_cmp,setup_slack_ns,0.043884
surabaya_cmp,synth_cells,17191
surabaya_cmp,timed_endpoints,28027
surabaya_cmp,wire_length_um,216915
