name,figure,value
cmp_lane,bench_cycles,826
cmp_lane,bench_lane_flush_edges,14
cmp_lane,cell_area_um2,2493.63
cmp_lane,core_area_um2,10238.7
cmp_lane,die_area_um2,10238.7
cmp_lane,excepted_endpoints,0
cmp_lane,exceptions,2
cmp_lane,hold_slack_ns,0.013135
cmp_lane,period_ns,0.909
cmp_lane,power_mw,52.8894
cmp_lane,setup_slack_ns,0.042845
cmp_lane,synth_cells,12999
cmp_lane,timed_endpoints,25919
cmp_lane,wire_length_um,102075
cmp_lane_1300,bench_cycles,826
cmp_lane_1300,bench_lane_flush_edges,14
cmp_lane_1300,cell_area_um2,2586.91
cmp_lane_1300,core_area_um2,10238.7
cmp_lane_1300,die_area_um2,10238.7
cmp_lane_1300,excepted_endpoints,0
cmp_lane_1300,exceptions,2
cmp_lane_1300,hold_slack_ns,0.013789
cmp_lane_1300,period_ns,0.769
cmp_lane_1300,power_mw,62.7881
cmp_lane_1300,setup_slack_ns,0.030399
cmp_lane_1300,synth_cells,12872
cmp_lane_1300,timed_endpoints,26444
cmp_lane_1300,wire_length_um,106732
cmp_lane_1300_lp,bench_cycles,826
cmp_lane_1300_lp,bench_lane_flush_edges,14
cmp_lane_1300_lp,cell_area_um2,2690.56
cmp_lane_1300_lp,core_area_um2,10238.7
cmp_lane_1300_lp,die_area_um2,10238.7
cmp_lane_1300_lp,excepted_endpoints,0
cmp_lane_1300_lp,exceptions,2
cmp_lane_1300_lp,hold_slack_ns,0.013872
cmp_lane_1300_lp,period_ns,0.769
cmp_lane_1300_lp,power_mw,35.6189
cmp_lane_1300_lp,setup_slack_ns,0.03059
cmp_lane_1300_lp,synth_cells,13069
cmp_lane_1300_lp,timed_endpoints,26820
cmp_lane_1300_lp,wire_length_um,109772
cmp_lane_1300_spare,bench_cycles,826
cmp_lane_1300_spare,bench_lane_flush_edges,14
cmp_lane_1300_spare,cell_area_um2,2611.85
cmp_lane_1300_spare,core_area_um2,10238.7
cmp_lane_1300_spare,die_area_um2,10238.7
cmp_lane_1300_spare,excepted_endpoints,0
cmp_lane_1300_spare,exceptions,2
cmp_lane_1300_spare,hold_slack_ns,0.013789
cmp_lane_1300_spare,period_ns,0.769
cmp_lane_1300_spare,power_mw,62.7885
cmp_lane_1300_spare,setup_slack_ns,0.0304
cmp_lane_1300_spare,synth_cells,12872
cmp_lane_1300_spare,timed_endpoints,26444
cmp_lane_1300_spare,wire_length_um,106842
cmp_lane_eco,bench_cycles,826
cmp_lane_eco,bench_lane_flush_edges,14
cmp_lane_eco,cell_area_um2,2544.57
cmp_lane_eco,core_area_um2,10238.7
cmp_lane_eco,die_area_um2,10238.7
cmp_lane_eco,excepted_endpoints,0
cmp_lane_eco,exceptions,2
cmp_lane_eco,hold_slack_ns,0.013408
cmp_lane_eco,period_ns,0.909
cmp_lane_eco,power_mw,53.0261
cmp_lane_eco,setup_slack_ns,0.042894
cmp_lane_eco,synth_cells,12797
cmp_lane_eco,timed_endpoints,26444
cmp_lane_eco,wire_length_um,105223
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
surabaya_cmp,cell_area_um2,3391.75
surabaya_cmp,core_area_um2,64593.4
surabaya_cmp,die_area_um2,64593.4
surabaya_cmp,excepted_endpoints,168
surabaya_cmp,exceptions,25
surabaya_cmp,hold_slack_ns,0.008045
surabaya_cmp,max_delays_ns,3.727
surabaya_cmp,period_ns,10
surabaya_cmp,power_mw,223.545
surabaya_cmp,setup_slack_ns,0.053968
surabaya_cmp,synth_cells,17681
surabaya_cmp,timed_endpoints,28027
surabaya_cmp,wire_length_um,214868
surabaya_cmp_1300,bench_cycles,9515
surabaya_cmp_1300,bench_data_end_ns,12866
surabaya_cmp_1300,bench_data_start_ns,9376
surabaya_cmp_1300,bench_fields_per_kcycle,533
surabaya_cmp_1300,bench_latency_lane0,23
surabaya_cmp_1300,bench_latency_lane1,43
surabaya_cmp_1300,bench_latency_lane2,23
surabaya_cmp_1300,bench_latency_lane3,53
surabaya_cmp_1300,bench_one_record_fields_per_kcycle,526
surabaya_cmp_1300,bench_one_record_steady_fields_per_kcycle,536
surabaya_cmp_1300,cell_area_um2,3403.54
surabaya_cmp_1300,core_area_um2,64593.4
surabaya_cmp_1300,die_area_um2,64593.4
surabaya_cmp_1300,excepted_endpoints,168
surabaya_cmp_1300,exceptions,25
surabaya_cmp_1300,hold_slack_ns,0.002511
surabaya_cmp_1300,max_delays_ns,3.307
surabaya_cmp_1300,period_ns,10
surabaya_cmp_1300,power_mw,264.98
surabaya_cmp_1300,setup_slack_ns,0.015447
surabaya_cmp_1300,synth_cells,17244
surabaya_cmp_1300,timed_endpoints,28027
surabaya_cmp_1300,wire_length_um,206079
surabaya_cmp_1300_lp,bench_cycles,9515
surabaya_cmp_1300_lp,bench_data_end_ns,12866
surabaya_cmp_1300_lp,bench_data_start_ns,9376
surabaya_cmp_1300_lp,bench_fields_per_kcycle,533
surabaya_cmp_1300_lp,bench_latency_lane0,23
surabaya_cmp_1300_lp,bench_latency_lane1,43
surabaya_cmp_1300_lp,bench_latency_lane2,23
surabaya_cmp_1300_lp,bench_latency_lane3,53
surabaya_cmp_1300_lp,bench_one_record_fields_per_kcycle,526
surabaya_cmp_1300_lp,bench_one_record_steady_fields_per_kcycle,536
surabaya_cmp_1300_lp,cell_area_um2,3740.66
surabaya_cmp_1300_lp,core_area_um2,64593.4
surabaya_cmp_1300_lp,die_area_um2,64593.4
surabaya_cmp_1300_lp,excepted_endpoints,164
surabaya_cmp_1300_lp,exceptions,25
surabaya_cmp_1300_lp,hold_slack_ns,0.014187
surabaya_cmp_1300_lp,max_delays_ns,3.307
surabaya_cmp_1300_lp,period_ns,10
surabaya_cmp_1300_lp,power_mw,153.538
surabaya_cmp_1300_lp,setup_slack_ns,0.007095
surabaya_cmp_1300_lp,synth_cells,17148
surabaya_cmp_1300_lp,timed_endpoints,28065
surabaya_cmp_1300_lp,wire_length_um,215319
surabaya_cmp_1300_metal,bench_cycles,9515
surabaya_cmp_1300_metal,bench_data_end_ns,12866
surabaya_cmp_1300_metal,bench_data_start_ns,9376
surabaya_cmp_1300_metal,bench_fields_per_kcycle,533
surabaya_cmp_1300_metal,bench_latency_lane0,23
surabaya_cmp_1300_metal,bench_latency_lane1,43
surabaya_cmp_1300_metal,bench_latency_lane2,23
surabaya_cmp_1300_metal,bench_latency_lane3,53
surabaya_cmp_1300_metal,bench_one_record_fields_per_kcycle,526
surabaya_cmp_1300_metal,bench_one_record_steady_fields_per_kcycle,536
surabaya_cmp_1300_metal,cell_area_um2,3474.4
surabaya_cmp_1300_metal,core_area_um2,64593.4
surabaya_cmp_1300_metal,die_area_um2,64593.4
surabaya_cmp_1300_metal,excepted_endpoints,168
surabaya_cmp_1300_metal,exceptions,25
surabaya_cmp_1300_metal,hold_slack_ns,0.003083
surabaya_cmp_1300_metal,max_delays_ns,3.307
surabaya_cmp_1300_metal,period_ns,10
surabaya_cmp_1300_metal,power_mw,264.983
surabaya_cmp_1300_metal,setup_slack_ns,0.015451
surabaya_cmp_1300_metal,synth_cells,17829
surabaya_cmp_1300_metal,timed_endpoints,28027
surabaya_cmp_1300_metal,wire_length_um,206543
surabaya_cmp_1300_spare,bench_cycles,9515
surabaya_cmp_1300_spare,bench_data_end_ns,12866
surabaya_cmp_1300_spare,bench_data_start_ns,9376
surabaya_cmp_1300_spare,bench_fields_per_kcycle,533
surabaya_cmp_1300_spare,bench_latency_lane0,23
surabaya_cmp_1300_spare,bench_latency_lane1,43
surabaya_cmp_1300_spare,bench_latency_lane2,23
surabaya_cmp_1300_spare,bench_latency_lane3,53
surabaya_cmp_1300_spare,bench_one_record_fields_per_kcycle,526
surabaya_cmp_1300_spare,bench_one_record_steady_fields_per_kcycle,536
surabaya_cmp_1300_spare,cell_area_um2,3474.4
surabaya_cmp_1300_spare,core_area_um2,64593.4
surabaya_cmp_1300_spare,die_area_um2,64593.4
surabaya_cmp_1300_spare,excepted_endpoints,168
surabaya_cmp_1300_spare,exceptions,25
surabaya_cmp_1300_spare,hold_slack_ns,0.003078
surabaya_cmp_1300_spare,max_delays_ns,3.307
surabaya_cmp_1300_spare,period_ns,10
surabaya_cmp_1300_spare,power_mw,264.982
surabaya_cmp_1300_spare,setup_slack_ns,0.01545
surabaya_cmp_1300_spare,synth_cells,17244
surabaya_cmp_1300_spare,timed_endpoints,28027
surabaya_cmp_1300_spare,wire_length_um,206366
surabaya_cmp_eco,bench_cycles,9515
surabaya_cmp_eco,bench_data_end_ns,12866
surabaya_cmp_eco,bench_data_start_ns,9376
surabaya_cmp_eco,bench_fields_per_kcycle,533
surabaya_cmp_eco,bench_latency_lane0,23
surabaya_cmp_eco,bench_latency_lane1,43
surabaya_cmp_eco,bench_latency_lane2,23
surabaya_cmp_eco,bench_latency_lane3,53
surabaya_cmp_eco,bench_one_record_fields_per_kcycle,526
surabaya_cmp_eco,bench_one_record_steady_fields_per_kcycle,536
surabaya_cmp_eco,cell_area_um2,3391.75
surabaya_cmp_eco,core_area_um2,64593.4
surabaya_cmp_eco,die_area_um2,64593.4
surabaya_cmp_eco,excepted_endpoints,168
surabaya_cmp_eco,exceptions,25
surabaya_cmp_eco,hold_slack_ns,0.008045
surabaya_cmp_eco,max_delays_ns,3.727
surabaya_cmp_eco,period_ns,10
surabaya_cmp_eco,power_mw,224.092
surabaya_cmp_eco,setup_slack_ns,0.053968
surabaya_cmp_eco,synth_cells,17681
surabaya_cmp_eco,timed_endpoints,28027
surabaya_cmp_eco,wire_length_um,214868
