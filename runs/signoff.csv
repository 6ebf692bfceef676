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
