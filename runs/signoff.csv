name,figure,value
ctb,bench_bank_conflicts,3
ctb,bench_banks_cus_per_kcycle,909
ctb,bench_banks_lane0_cus_per_kcycle,307
ctb,bench_banks_lane1_cus_per_kcycle,301
ctb,bench_banks_lane2_cus_per_kcycle,302
ctb,bench_cus_per_kcycle,807
ctb,bench_dense_row_bank_conflicts,34
ctb,bench_lane0_cus_per_kcycle,269
ctb,bench_lane1_cus_per_kcycle,270
ctb,bench_lane2_cus_per_kcycle,269
ctb,bench_lanes,3
ctb,bench_latency_max_cycles,8
ctb,bench_one_cu_cus_per_kcycle,969
ctb,bench_one_cu_lane0_cus_per_kcycle,322
ctb,bench_one_cu_lane1_cus_per_kcycle,323
ctb,bench_one_cu_lane2_cus_per_kcycle,322
ctb,bench_row_end_bank_conflicts,54
ctb,bench_workload_bank_conflicts,159
ctb,cell_area_um2,8375.54
ctb,core_area_um2,23514.6
ctb,die_area_um2,24877
ctb,excepted_endpoints,3234
ctb,exceptions,12
ctb,hold_slack_ns,0.012836
ctb,line_buffer_macro_area_um2,2808.96
ctb,max_delays_ns,11.176
ctb,period_ns,1.176
ctb,power_mw,34.6186
ctb,setup_slack_ns,0.081752
ctb,synth_cells,49251
ctb,throughput_margin_cus_per_kcycle,432
ctb,timed_endpoints,45298
ctb,wire_length_um,334372
ctb_1ghz,bench_bank_conflicts,3
ctb_1ghz,bench_banks_cus_per_kcycle,909
ctb_1ghz,bench_banks_lane0_cus_per_kcycle,307
ctb_1ghz,bench_banks_lane1_cus_per_kcycle,301
ctb_1ghz,bench_banks_lane2_cus_per_kcycle,302
ctb_1ghz,bench_cus_per_kcycle,807
ctb_1ghz,bench_dense_row_bank_conflicts,34
ctb_1ghz,bench_lane0_cus_per_kcycle,269
ctb_1ghz,bench_lane1_cus_per_kcycle,270
ctb_1ghz,bench_lane2_cus_per_kcycle,269
ctb_1ghz,bench_lanes,3
ctb_1ghz,bench_latency_max_cycles,8
ctb_1ghz,bench_one_cu_cus_per_kcycle,969
ctb_1ghz,bench_one_cu_lane0_cus_per_kcycle,322
ctb_1ghz,bench_one_cu_lane1_cus_per_kcycle,323
ctb_1ghz,bench_one_cu_lane2_cus_per_kcycle,322
ctb_1ghz,bench_row_end_bank_conflicts,54
ctb_1ghz,bench_workload_bank_conflicts,159
ctb_1ghz,cell_area_um2,8435.3
ctb_1ghz,core_area_um2,23514.6
ctb_1ghz,die_area_um2,24877
ctb_1ghz,excepted_endpoints,3234
ctb_1ghz,exceptions,12
ctb_1ghz,hold_slack_ns,0.014648
ctb_1ghz,line_buffer_macro_area_um2,2808.96
ctb_1ghz,max_delays_ns,12.176
ctb_1ghz,period_ns,1
ctb_1ghz,power_mw,37.4982
ctb_1ghz,setup_slack_ns,0.075009
ctb_1ghz,synth_cells,49569
ctb_1ghz,throughput_margin_cus_per_kcycle,432
ctb_1ghz,timed_endpoints,45298
ctb_1ghz,wire_length_um,346463
ctb_4lane,bench_bank_conflicts,79
ctb_4lane,bench_banks_cus_per_kcycle,1199
ctb_4lane,bench_banks_lane0_cus_per_kcycle,306
ctb_4lane,bench_banks_lane1_cus_per_kcycle,303
ctb_4lane,bench_banks_lane2_cus_per_kcycle,294
ctb_4lane,bench_banks_lane3_cus_per_kcycle,295
ctb_4lane,bench_cus_per_kcycle,1047
ctb_4lane,bench_dense_row_bank_conflicts,21
ctb_4lane,bench_lane0_cus_per_kcycle,269
ctb_4lane,bench_lane1_cus_per_kcycle,268
ctb_4lane,bench_lane2_cus_per_kcycle,269
ctb_4lane,bench_lane3_cus_per_kcycle,238
ctb_4lane,bench_lanes,4
ctb_4lane,bench_latency_max_cycles,8
ctb_4lane,bench_one_cu_cus_per_kcycle,1292
ctb_4lane,bench_one_cu_lane0_cus_per_kcycle,320
ctb_4lane,bench_one_cu_lane1_cus_per_kcycle,321
ctb_4lane,bench_one_cu_lane2_cus_per_kcycle,323
ctb_4lane,bench_one_cu_lane3_cus_per_kcycle,323
ctb_4lane,bench_row_end_bank_conflicts,93
ctb_4lane,bench_workload_bank_conflicts,249
ctb_4lane,cell_area_um2,11056.1
ctb_4lane,core_area_um2,28452.7
ctb_4lane,core_aspect,1.4
ctb_4lane,die_area_um2,29949.4
ctb_4lane,excepted_endpoints,4036
ctb_4lane,exceptions,12
ctb_4lane,final_fill,0.526792
ctb_4lane,hold_slack_ns,0.013738
ctb_4lane,lanes_built,4
ctb_4lane,line_buffer_macro_area_um2,2808.96
ctb_4lane,max_delays_ns,11.176
ctb_4lane,period_ns,1.176
ctb_4lane,power_mw,40.9434
ctb_4lane,setup_slack_ns,0.131081
ctb_4lane,synth_cells,65028
ctb_4lane,throughput_margin_cus_per_kcycle,547
ctb_4lane,timed_endpoints,59204
ctb_4lane,wire_length_um,439368
ctb_east,bench_bank_conflicts,3
ctb_east,bench_banks_cus_per_kcycle,909
ctb_east,bench_banks_lane0_cus_per_kcycle,307
ctb_east,bench_banks_lane1_cus_per_kcycle,301
ctb_east,bench_banks_lane2_cus_per_kcycle,302
ctb_east,bench_cus_per_kcycle,807
ctb_east,bench_dense_row_bank_conflicts,34
ctb_east,bench_lane0_cus_per_kcycle,269
ctb_east,bench_lane1_cus_per_kcycle,270
ctb_east,bench_lane2_cus_per_kcycle,269
ctb_east,bench_lanes,3
ctb_east,bench_latency_max_cycles,8
ctb_east,bench_one_cu_cus_per_kcycle,969
ctb_east,bench_one_cu_lane0_cus_per_kcycle,322
ctb_east,bench_one_cu_lane1_cus_per_kcycle,323
ctb_east,bench_one_cu_lane2_cus_per_kcycle,322
ctb_east,bench_row_end_bank_conflicts,54
ctb_east,bench_workload_bank_conflicts,159
ctb_east,cell_area_um2,8530.1
ctb_east,core_area_um2,22066
ctb_east,die_area_um2,23383.8
ctb_east,excepted_endpoints,3234
ctb_east,exceptions,12
ctb_east,hold_slack_ns,0.011462
ctb_east,line_buffer_macro_area_um2,2808.96
ctb_east,max_delays_ns,11.176
ctb_east,period_ns,1.176
ctb_east,power_mw,34.7342
ctb_east,setup_slack_ns,0.096575
ctb_east,synth_cells,49251
ctb_east,throughput_margin_cus_per_kcycle,432
ctb_east,timed_endpoints,45298
ctb_east,wire_length_um,338317
ctb_eco_trial,bench_bank_conflicts,3
ctb_eco_trial,bench_banks_cus_per_kcycle,909
ctb_eco_trial,bench_banks_lane0_cus_per_kcycle,307
ctb_eco_trial,bench_banks_lane1_cus_per_kcycle,301
ctb_eco_trial,bench_banks_lane2_cus_per_kcycle,302
ctb_eco_trial,bench_cus_per_kcycle,807
ctb_eco_trial,bench_dense_row_bank_conflicts,34
ctb_eco_trial,bench_lane0_cus_per_kcycle,269
ctb_eco_trial,bench_lane1_cus_per_kcycle,270
ctb_eco_trial,bench_lane2_cus_per_kcycle,269
ctb_eco_trial,bench_lanes,3
ctb_eco_trial,bench_latency_max_cycles,8
ctb_eco_trial,bench_one_cu_cus_per_kcycle,969
ctb_eco_trial,bench_one_cu_lane0_cus_per_kcycle,322
ctb_eco_trial,bench_one_cu_lane1_cus_per_kcycle,323
ctb_eco_trial,bench_one_cu_lane2_cus_per_kcycle,322
ctb_eco_trial,bench_row_end_bank_conflicts,54
ctb_eco_trial,bench_workload_bank_conflicts,159
ctb_eco_trial,cell_area_um2,8351.74
ctb_eco_trial,core_area_um2,23514.6
ctb_eco_trial,die_area_um2,24877
ctb_eco_trial,excepted_endpoints,3588
ctb_eco_trial,exceptions,12
ctb_eco_trial,hold_slack_ns,0.015756
ctb_eco_trial,line_buffer_macro_area_um2,2808.96
ctb_eco_trial,max_delays_ns,11.176
ctb_eco_trial,period_ns,1.176
ctb_eco_trial,power_mw,34.6595
ctb_eco_trial,setup_slack_ns,0.108664
ctb_eco_trial,synth_cells,48951
ctb_eco_trial,throughput_margin_cus_per_kcycle,432
ctb_eco_trial,timed_endpoints,45286
ctb_eco_trial,wire_length_um,331048
ctb_1ghz_metal1,bench_bank_conflicts,3
ctb_1ghz_metal1,bench_banks_cus_per_kcycle,909
ctb_1ghz_metal1,bench_banks_lane0_cus_per_kcycle,307
ctb_1ghz_metal1,bench_banks_lane1_cus_per_kcycle,301
ctb_1ghz_metal1,bench_banks_lane2_cus_per_kcycle,302
ctb_1ghz_metal1,bench_cus_per_kcycle,807
ctb_1ghz_metal1,bench_dense_row_bank_conflicts,34
ctb_1ghz_metal1,bench_lane0_cus_per_kcycle,269
ctb_1ghz_metal1,bench_lane1_cus_per_kcycle,270
ctb_1ghz_metal1,bench_lane2_cus_per_kcycle,269
ctb_1ghz_metal1,bench_lanes,3
ctb_1ghz_metal1,bench_latency_max_cycles,8
ctb_1ghz_metal1,bench_one_cu_cus_per_kcycle,969
ctb_1ghz_metal1,bench_one_cu_lane0_cus_per_kcycle,322
ctb_1ghz_metal1,bench_one_cu_lane1_cus_per_kcycle,323
ctb_1ghz_metal1,bench_one_cu_lane2_cus_per_kcycle,322
ctb_1ghz_metal1,bench_row_end_bank_conflicts,54
ctb_1ghz_metal1,bench_workload_bank_conflicts,159
ctb_1ghz_metal1,cell_area_um2,8435.3
ctb_1ghz_metal1,core_area_um2,23514.6
ctb_1ghz_metal1,die_area_um2,24877
ctb_1ghz_metal1,excepted_endpoints,3254
ctb_1ghz_metal1,exceptions,12
ctb_1ghz_metal1,hold_slack_ns,0.006527
ctb_1ghz_metal1,line_buffer_macro_area_um2,2808.96
ctb_1ghz_metal1,max_delays_ns,12.176
ctb_1ghz_metal1,period_ns,1
ctb_1ghz_metal1,power_mw,37.4995
ctb_1ghz_metal1,setup_slack_ns,0.074955
ctb_1ghz_metal1,synth_cells,49477
ctb_1ghz_metal1,throughput_margin_cus_per_kcycle,432
ctb_1ghz_metal1,timed_endpoints,45324
ctb_1ghz_metal1,wire_length_um,346983
ctb_metal1,bench_bank_conflicts,3
ctb_metal1,bench_banks_cus_per_kcycle,909
ctb_metal1,bench_banks_lane0_cus_per_kcycle,307
ctb_metal1,bench_banks_lane1_cus_per_kcycle,301
ctb_metal1,bench_banks_lane2_cus_per_kcycle,302
ctb_metal1,bench_cus_per_kcycle,807
ctb_metal1,bench_dense_row_bank_conflicts,34
ctb_metal1,bench_lane0_cus_per_kcycle,269
ctb_metal1,bench_lane1_cus_per_kcycle,270
ctb_metal1,bench_lane2_cus_per_kcycle,269
ctb_metal1,bench_lanes,3
ctb_metal1,bench_latency_max_cycles,8
ctb_metal1,bench_one_cu_cus_per_kcycle,969
ctb_metal1,bench_one_cu_lane0_cus_per_kcycle,322
ctb_metal1,bench_one_cu_lane1_cus_per_kcycle,323
ctb_metal1,bench_one_cu_lane2_cus_per_kcycle,322
ctb_metal1,bench_row_end_bank_conflicts,54
ctb_metal1,bench_workload_bank_conflicts,159
ctb_metal1,cell_area_um2,8375.54
ctb_metal1,core_area_um2,23514.6
ctb_metal1,die_area_um2,24877
ctb_metal1,excepted_endpoints,3254
ctb_metal1,exceptions,12
ctb_metal1,hold_slack_ns,0.012836
ctb_metal1,line_buffer_macro_area_um2,2808.96
ctb_metal1,max_delays_ns,11.176
ctb_metal1,period_ns,1.176
ctb_metal1,power_mw,34.6197
ctb_metal1,setup_slack_ns,0.081851
ctb_metal1,synth_cells,49372
ctb_metal1,throughput_margin_cus_per_kcycle,432
ctb_metal1,timed_endpoints,45324
ctb_metal1,wire_length_um,334943
ctb_east_metal1,bench_bank_conflicts,3
ctb_east_metal1,bench_banks_cus_per_kcycle,909
ctb_east_metal1,bench_banks_lane0_cus_per_kcycle,307
ctb_east_metal1,bench_banks_lane1_cus_per_kcycle,301
ctb_east_metal1,bench_banks_lane2_cus_per_kcycle,302
ctb_east_metal1,bench_cus_per_kcycle,807
ctb_east_metal1,bench_dense_row_bank_conflicts,34
ctb_east_metal1,bench_lane0_cus_per_kcycle,269
ctb_east_metal1,bench_lane1_cus_per_kcycle,270
ctb_east_metal1,bench_lane2_cus_per_kcycle,269
ctb_east_metal1,bench_lanes,3
ctb_east_metal1,bench_latency_max_cycles,8
ctb_east_metal1,bench_one_cu_cus_per_kcycle,969
ctb_east_metal1,bench_one_cu_lane0_cus_per_kcycle,322
ctb_east_metal1,bench_one_cu_lane1_cus_per_kcycle,323
ctb_east_metal1,bench_one_cu_lane2_cus_per_kcycle,322
ctb_east_metal1,bench_row_end_bank_conflicts,54
ctb_east_metal1,bench_workload_bank_conflicts,159
ctb_east_metal1,cell_area_um2,8530.1
ctb_east_metal1,core_area_um2,22066
ctb_east_metal1,die_area_um2,23383.8
ctb_east_metal1,excepted_endpoints,3254
ctb_east_metal1,exceptions,12
ctb_east_metal1,hold_slack_ns,0.010818
ctb_east_metal1,line_buffer_macro_area_um2,2808.96
ctb_east_metal1,max_delays_ns,11.176
ctb_east_metal1,period_ns,1.176
ctb_east_metal1,power_mw,34.7352
ctb_east_metal1,setup_slack_ns,0.096336
ctb_east_metal1,synth_cells,49372
ctb_east_metal1,throughput_margin_cus_per_kcycle,432
ctb_east_metal1,timed_endpoints,45324
ctb_east_metal1,wire_length_um,338830
ctb_4lane_metal1,bench_bank_conflicts,79
ctb_4lane_metal1,bench_banks_cus_per_kcycle,1199
ctb_4lane_metal1,bench_banks_lane0_cus_per_kcycle,306
ctb_4lane_metal1,bench_banks_lane1_cus_per_kcycle,303
ctb_4lane_metal1,bench_banks_lane2_cus_per_kcycle,294
ctb_4lane_metal1,bench_banks_lane3_cus_per_kcycle,295
ctb_4lane_metal1,bench_cus_per_kcycle,1047
ctb_4lane_metal1,bench_dense_row_bank_conflicts,21
ctb_4lane_metal1,bench_lane0_cus_per_kcycle,269
ctb_4lane_metal1,bench_lane1_cus_per_kcycle,268
ctb_4lane_metal1,bench_lane2_cus_per_kcycle,269
ctb_4lane_metal1,bench_lane3_cus_per_kcycle,238
ctb_4lane_metal1,bench_lanes,4
ctb_4lane_metal1,bench_latency_max_cycles,8
ctb_4lane_metal1,bench_one_cu_cus_per_kcycle,1292
ctb_4lane_metal1,bench_one_cu_lane0_cus_per_kcycle,320
ctb_4lane_metal1,bench_one_cu_lane1_cus_per_kcycle,321
ctb_4lane_metal1,bench_one_cu_lane2_cus_per_kcycle,323
ctb_4lane_metal1,bench_one_cu_lane3_cus_per_kcycle,323
ctb_4lane_metal1,bench_row_end_bank_conflicts,93
ctb_4lane_metal1,bench_workload_bank_conflicts,249
ctb_4lane_metal1,cell_area_um2,11056.1
ctb_4lane_metal1,core_area_um2,28452.7
ctb_4lane_metal1,core_aspect,1.4
ctb_4lane_metal1,die_area_um2,29949.4
ctb_4lane_metal1,excepted_endpoints,4062
ctb_4lane_metal1,exceptions,12
ctb_4lane_metal1,final_fill,0.526792
ctb_4lane_metal1,hold_slack_ns,0.012486
ctb_4lane_metal1,lanes_built,4
ctb_4lane_metal1,line_buffer_macro_area_um2,2808.96
ctb_4lane_metal1,max_delays_ns,11.176
ctb_4lane_metal1,period_ns,1.176
ctb_4lane_metal1,power_mw,40.9452
ctb_4lane_metal1,setup_slack_ns,0.129166
ctb_4lane_metal1,synth_cells,64263
ctb_4lane_metal1,throughput_margin_cus_per_kcycle,547
ctb_4lane_metal1,timed_endpoints,59238
ctb_4lane_metal1,wire_length_um,440191
