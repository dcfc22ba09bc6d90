name,figure,value
ingress_edge,bench_burst_beats_3beat,568
ingress_edge,bench_burst_beats_mixed,412
ingress_edge,bench_burst_settled_3beat_beats_per_kcycle,750
ingress_edge,bench_burst_settled_mixed_beats_per_kcycle,666
ingress_edge,bench_burst_settled_xbar_beats_per_kcycle,500
ingress_edge,bench_cycles,4540
ingress_edge,bench_flow_count_settled_1beat,141
ingress_edge,bench_flow_count_settled_2beat,75
ingress_edge,bench_headers_per_kcycle,500
ingress_edge,bench_ingress_beats_per_kcycle,1000
ingress_edge,bench_latency_keep_cycles,12
ingress_edge,bench_latency_pop_cycles,12
ingress_edge,bench_latency_push_cycles,12
ingress_edge,bench_max_latency_cycles,12
ingress_edge,bench_mixed_formula_beats_per_kcycle,839
ingress_edge,bench_mixed_headers_per_kcycle,326
ingress_edge,bench_mixed_ingress_beats_per_kcycle,914
ingress_edge,bench_mixed_xbar_beats_per_kcycle,500
ingress_edge,bench_onebeat_beats_per_kcycle,500
ingress_edge,bench_onebeat_headers_per_kcycle,500
ingress_edge,bench_push128_beats_per_kcycle,500
ingress_edge,bench_push128_headers_per_kcycle,250
ingress_edge,bench_reg_ack_max_div4_cycles,6
ingress_edge,bench_scrub_block_interval_cycles,1024
ingress_edge,bench_threebeat_beats_per_kcycle,750
ingress_edge,bench_threebeat_headers_per_kcycle,250
ingress_edge,bench_workload_path0_packets,102
ingress_edge,bench_workload_path1_packets,96
ingress_edge,bench_workload_tie_packets,54
ingress_edge,bench_xbar_beats_per_kcycle,500
ingress_edge,cell_area_um2,10387.9
ingress_edge,core_area_um2,35288.7
ingress_edge,die_area_um2,36944.1
ingress_edge,excepted_endpoints,0
ingress_edge,exceptions,4
ingress_edge,hold_slack_ns,0.008871
ingress_edge,period_ns,0.941176
ingress_edge,power_mw,49.7216
ingress_edge,setup_slack_ns,0.223284
ingress_edge,synth_cells,42747
ingress_edge,timed_endpoints,83712
ingress_edge,wire_length_um,516011
ingress_edge-eco1,bench_burst_beats_3beat,576
ingress_edge-eco1,bench_burst_beats_mixed,423
ingress_edge-eco1,bench_burst_settled_3beat_beats_per_kcycle,750
ingress_edge-eco1,bench_burst_settled_mixed_beats_per_kcycle,666
ingress_edge-eco1,bench_burst_settled_xbar_beats_per_kcycle,500
ingress_edge-eco1,bench_cycles,4540
ingress_edge-eco1,bench_flow_count_settled_1beat,142
ingress_edge-eco1,bench_flow_count_settled_2beat,76
ingress_edge-eco1,bench_headers_per_kcycle,500
ingress_edge-eco1,bench_ingress_beats_per_kcycle,1000
ingress_edge-eco1,bench_latency_keep_cycles,12
ingress_edge-eco1,bench_latency_pop_cycles,12
ingress_edge-eco1,bench_latency_push_cycles,12
ingress_edge-eco1,bench_max_latency_cycles,12
ingress_edge-eco1,bench_mixed_formula_beats_per_kcycle,839
ingress_edge-eco1,bench_mixed_headers_per_kcycle,326
ingress_edge-eco1,bench_mixed_ingress_beats_per_kcycle,915
ingress_edge-eco1,bench_mixed_xbar_beats_per_kcycle,500
ingress_edge-eco1,bench_onebeat_beats_per_kcycle,500
ingress_edge-eco1,bench_onebeat_headers_per_kcycle,500
ingress_edge-eco1,bench_push128_beats_per_kcycle,500
ingress_edge-eco1,bench_push128_headers_per_kcycle,250
ingress_edge-eco1,bench_reg_ack_max_div4_cycles,6
ingress_edge-eco1,bench_scrub_block_interval_cycles,1024
ingress_edge-eco1,bench_threebeat_beats_per_kcycle,750
ingress_edge-eco1,bench_threebeat_headers_per_kcycle,250
ingress_edge-eco1,bench_workload_path0_packets,102
ingress_edge-eco1,bench_workload_path1_packets,96
ingress_edge-eco1,bench_workload_tie_packets,54
ingress_edge-eco1,bench_xbar_beats_per_kcycle,500
ingress_edge-eco1,cell_area_um2,10760.2
ingress_edge-eco1,core_area_um2,35288.7
ingress_edge-eco1,die_area_um2,36944.1
ingress_edge-eco1,excepted_endpoints,0
ingress_edge-eco1,exceptions,4
ingress_edge-eco1,hold_slack_ns,0.005261
ingress_edge-eco1,period_ns,0.941176
ingress_edge-eco1,power_mw,49.5823
ingress_edge-eco1,setup_slack_ns,0.030798
ingress_edge-eco1,synth_cells,44829
ingress_edge-eco1,timed_endpoints,88276
ingress_edge-eco1,wire_length_um,528086
ingress_edge_1250,bench_burst_beats_3beat,568
ingress_edge_1250,bench_burst_beats_mixed,412
ingress_edge_1250,bench_burst_settled_3beat_beats_per_kcycle,750
ingress_edge_1250,bench_burst_settled_mixed_beats_per_kcycle,666
ingress_edge_1250,bench_burst_settled_xbar_beats_per_kcycle,500
ingress_edge_1250,bench_cycles,4540
ingress_edge_1250,bench_flow_count_settled_1beat,141
ingress_edge_1250,bench_flow_count_settled_2beat,75
ingress_edge_1250,bench_headers_per_kcycle,500
ingress_edge_1250,bench_ingress_beats_per_kcycle,1000
ingress_edge_1250,bench_latency_keep_cycles,12
ingress_edge_1250,bench_latency_pop_cycles,12
ingress_edge_1250,bench_latency_push_cycles,12
ingress_edge_1250,bench_max_latency_cycles,12
ingress_edge_1250,bench_mixed_formula_beats_per_kcycle,839
ingress_edge_1250,bench_mixed_headers_per_kcycle,326
ingress_edge_1250,bench_mixed_ingress_beats_per_kcycle,914
ingress_edge_1250,bench_mixed_xbar_beats_per_kcycle,500
ingress_edge_1250,bench_onebeat_beats_per_kcycle,500
ingress_edge_1250,bench_onebeat_headers_per_kcycle,500
ingress_edge_1250,bench_push128_beats_per_kcycle,500
ingress_edge_1250,bench_push128_headers_per_kcycle,250
ingress_edge_1250,bench_reg_ack_max_div4_cycles,6
ingress_edge_1250,bench_scrub_block_interval_cycles,1024
ingress_edge_1250,bench_threebeat_beats_per_kcycle,750
ingress_edge_1250,bench_threebeat_headers_per_kcycle,250
ingress_edge_1250,bench_workload_path0_packets,102
ingress_edge_1250,bench_workload_path1_packets,96
ingress_edge_1250,bench_workload_tie_packets,54
ingress_edge_1250,bench_xbar_beats_per_kcycle,500
ingress_edge_1250,cell_area_um2,10387.9
ingress_edge_1250,core_area_um2,35288.7
ingress_edge_1250,die_area_um2,36944.1
ingress_edge_1250,excepted_endpoints,0
ingress_edge_1250,exceptions,4
ingress_edge_1250,hold_slack_ns,0.008871
ingress_edge_1250,period_ns,0.8
ingress_edge_1250,power_mw,58.3236
ingress_edge_1250,setup_slack_ns,0.086343
ingress_edge_1250,synth_cells,42747
ingress_edge_1250,timed_endpoints,83712
ingress_edge_1250,wire_length_um,516011
ingress_edge_1250_eco2,bench_adaptive_off_headers_per_kcycle,500
ingress_edge_1250_eco2,bench_adaptive_off_ingress_beats_per_kcycle,1000
ingress_edge_1250_eco2,bench_adaptive_off_path0_packets,183
ingress_edge_1250_eco2,bench_adaptive_off_path1_packets,0
ingress_edge_1250_eco2,bench_adaptive_off_xbar_beats_per_kcycle,500
ingress_edge_1250_eco2,bench_burst_beats_3beat,568
ingress_edge_1250_eco2,bench_burst_beats_mixed,412
ingress_edge_1250_eco2,bench_burst_settled_3beat_beats_per_kcycle,750
ingress_edge_1250_eco2,bench_burst_settled_mixed_beats_per_kcycle,666
ingress_edge_1250_eco2,bench_burst_settled_xbar_beats_per_kcycle,500
ingress_edge_1250_eco2,bench_cycles,4540
ingress_edge_1250_eco2,bench_flow_count_settled_1beat,141
ingress_edge_1250_eco2,bench_flow_count_settled_2beat,75
ingress_edge_1250_eco2,bench_headers_per_kcycle,500
ingress_edge_1250_eco2,bench_ingress_beats_per_kcycle,1000
ingress_edge_1250_eco2,bench_latency_keep_cycles,12
ingress_edge_1250_eco2,bench_latency_pop_cycles,12
ingress_edge_1250_eco2,bench_latency_push_cycles,12
ingress_edge_1250_eco2,bench_max_latency_cycles,12
ingress_edge_1250_eco2,bench_mixed_formula_beats_per_kcycle,839
ingress_edge_1250_eco2,bench_mixed_headers_per_kcycle,326
ingress_edge_1250_eco2,bench_mixed_ingress_beats_per_kcycle,914
ingress_edge_1250_eco2,bench_mixed_xbar_beats_per_kcycle,500
ingress_edge_1250_eco2,bench_onebeat_beats_per_kcycle,500
ingress_edge_1250_eco2,bench_onebeat_headers_per_kcycle,500
ingress_edge_1250_eco2,bench_push128_beats_per_kcycle,500
ingress_edge_1250_eco2,bench_push128_headers_per_kcycle,250
ingress_edge_1250_eco2,bench_reg_ack_max_div4_cycles,6
ingress_edge_1250_eco2,bench_scrub_block_interval_cycles,1024
ingress_edge_1250_eco2,bench_threebeat_beats_per_kcycle,750
ingress_edge_1250_eco2,bench_threebeat_headers_per_kcycle,250
ingress_edge_1250_eco2,bench_workload_path0_packets,102
ingress_edge_1250_eco2,bench_workload_path1_packets,96
ingress_edge_1250_eco2,bench_workload_tie_packets,54
ingress_edge_1250_eco2,bench_xbar_beats_per_kcycle,500
ingress_edge_1250_eco2,cell_area_um2,10387.9
ingress_edge_1250_eco2,core_area_um2,35288.7
ingress_edge_1250_eco2,die_area_um2,36944.1
ingress_edge_1250_eco2,excepted_endpoints,0
ingress_edge_1250_eco2,exceptions,4
ingress_edge_1250_eco2,hold_slack_ns,0.008871
ingress_edge_1250_eco2,period_ns,0.8
ingress_edge_1250_eco2,power_mw,58.3247
ingress_edge_1250_eco2,setup_slack_ns,0.047246
ingress_edge_1250_eco2,synth_cells,42761
ingress_edge_1250_eco2,timed_endpoints,83716
ingress_edge_1250_eco2,wire_length_um,516193
ingress_edge_eco2,bench_adaptive_off_headers_per_kcycle,500
ingress_edge_eco2,bench_adaptive_off_ingress_beats_per_kcycle,1000
ingress_edge_eco2,bench_adaptive_off_path0_packets,183
ingress_edge_eco2,bench_adaptive_off_path1_packets,0
ingress_edge_eco2,bench_adaptive_off_xbar_beats_per_kcycle,500
ingress_edge_eco2,bench_burst_beats_3beat,568
ingress_edge_eco2,bench_burst_beats_mixed,412
ingress_edge_eco2,bench_burst_settled_3beat_beats_per_kcycle,750
ingress_edge_eco2,bench_burst_settled_mixed_beats_per_kcycle,666
ingress_edge_eco2,bench_burst_settled_xbar_beats_per_kcycle,500
ingress_edge_eco2,bench_cycles,4540
ingress_edge_eco2,bench_flow_count_settled_1beat,141
ingress_edge_eco2,bench_flow_count_settled_2beat,75
ingress_edge_eco2,bench_headers_per_kcycle,500
ingress_edge_eco2,bench_ingress_beats_per_kcycle,1000
ingress_edge_eco2,bench_latency_keep_cycles,12
ingress_edge_eco2,bench_latency_pop_cycles,12
ingress_edge_eco2,bench_latency_push_cycles,12
ingress_edge_eco2,bench_max_latency_cycles,12
ingress_edge_eco2,bench_mixed_formula_beats_per_kcycle,839
ingress_edge_eco2,bench_mixed_headers_per_kcycle,326
ingress_edge_eco2,bench_mixed_ingress_beats_per_kcycle,914
ingress_edge_eco2,bench_mixed_xbar_beats_per_kcycle,500
ingress_edge_eco2,bench_onebeat_beats_per_kcycle,500
ingress_edge_eco2,bench_onebeat_headers_per_kcycle,500
ingress_edge_eco2,bench_push128_beats_per_kcycle,500
ingress_edge_eco2,bench_push128_headers_per_kcycle,250
ingress_edge_eco2,bench_reg_ack_max_div4_cycles,6
ingress_edge_eco2,bench_scrub_block_interval_cycles,1024
ingress_edge_eco2,bench_threebeat_beats_per_kcycle,750
ingress_edge_eco2,bench_threebeat_headers_per_kcycle,250
ingress_edge_eco2,bench_workload_path0_packets,102
ingress_edge_eco2,bench_workload_path1_packets,96
ingress_edge_eco2,bench_workload_tie_packets,54
ingress_edge_eco2,bench_xbar_beats_per_kcycle,500
ingress_edge_eco2,cell_area_um2,10387.9
ingress_edge_eco2,core_area_um2,35288.7
ingress_edge_eco2,die_area_um2,36944.1
ingress_edge_eco2,excepted_endpoints,0
ingress_edge_eco2,exceptions,4
ingress_edge_eco2,hold_slack_ns,0.008871
ingress_edge_eco2,period_ns,0.941176
ingress_edge_eco2,power_mw,49.7225
ingress_edge_eco2,setup_slack_ns,0.184187
ingress_edge_eco2,synth_cells,42761
ingress_edge_eco2,timed_endpoints,83716
ingress_edge_eco2,wire_length_um,516193
