name,figure,value
mtp_sector,bench_candidates_per_crossing,24
mtp_sector,bench_collision_candidates_per_cycle,1.01
mtp_sector,bench_collision_recovery_crossings,0
mtp_sector,bench_cycles,23301
mtp_sector,bench_latency_cycles,22
mtp_sector,bench_max_latency_cycles,22
mtp_sector,bench_workload_end_ns,183484
mtp_sector,bench_workload_start_ns,58495
mtp_sector,cell_area_um2,339024
mtp_sector,core_area_um2,1.6668e+06
mtp_sector,die_area_um2,1.76719e+06
mtp_sector,excepted_endpoints,0
mtp_sector,exceptions,6
mtp_sector,hold_slack_ns,0.093901
mtp_sector,period_ns,8.3167
mtp_sector,power_mw,41.1532
mtp_sector,setup_slack_ns,1.05628
mtp_sector,synth_cells,16300
mtp_sector,timed_endpoints,18423
mtp_sector,wire_length_um,1.36408e+06
mtp_sector_eco1,bench_candidates_per_crossing,24
mtp_sector_eco1,bench_collision_candidates_per_cycle,1.01
mtp_sector_eco1,bench_collision_recovery_crossings,0
mtp_sector_eco1,bench_cycles,23301
mtp_sector_eco1,bench_lane_model_copies_max,51
mtp_sector_eco1,bench_lane_ranked_switch_edge_after_req,9
mtp_sector_eco1,bench_lane_switch_edges_after_req_max,9
mtp_sector_eco1,bench_lane_switch_edges_after_req_min,8
mtp_sector_eco1,bench_lane_window_edges_max,24
mtp_sector_eco1,bench_lane_window_edges_min,17
mtp_sector_eco1,bench_lane_window_words,3406
mtp_sector_eco1,bench_lane_write_positions,12
mtp_sector_eco1,bench_lane_writes,204
mtp_sector_eco1,bench_lane_writes_resolved,45
mtp_sector_eco1,bench_lane_writes_with_window,201
mtp_sector_eco1,bench_latency_cycles,22
mtp_sector_eco1,bench_max_latency_cycles,22
mtp_sector_eco1,bench_workload_end_ns,183484
mtp_sector_eco1,bench_workload_start_ns,58495
mtp_sector_eco1,cell_area_um2,339955
mtp_sector_eco1,core_area_um2,1.6668e+06
mtp_sector_eco1,die_area_um2,1.76719e+06
mtp_sector_eco1,excepted_endpoints,0
mtp_sector_eco1,exceptions,6
mtp_sector_eco1,hold_slack_ns,0.095772
mtp_sector_eco1,period_ns,8.3167
mtp_sector_eco1,power_mw,41.2242
mtp_sector_eco1,setup_slack_ns,1.0081
mtp_sector_eco1,synth_cells,16390
mtp_sector_eco1,timed_endpoints,18435
mtp_sector_eco1,wire_length_um,1.39209e+06
mtp_sector_eco2,bench_candidates_per_crossing,24
mtp_sector_eco2,bench_collision_candidates_per_cycle,1.01
mtp_sector_eco2,bench_collision_recovery_crossings,0
mtp_sector_eco2,bench_cycles,23301
mtp_sector_eco2,bench_lane_model_copies_max,51
mtp_sector_eco2,bench_lane_ranked_switch_edge_after_req,9
mtp_sector_eco2,bench_lane_switch_edges_after_req_max,9
mtp_sector_eco2,bench_lane_switch_edges_after_req_min,8
mtp_sector_eco2,bench_lane_window_edges_max,24
mtp_sector_eco2,bench_lane_window_edges_min,17
mtp_sector_eco2,bench_lane_window_words,3406
mtp_sector_eco2,bench_lane_write_positions,12
mtp_sector_eco2,bench_lane_writes,204
mtp_sector_eco2,bench_lane_writes_cut,0
mtp_sector_eco2,bench_lane_writes_resolved,45
mtp_sector_eco2,bench_lane_writes_with_window,201
mtp_sector_eco2,bench_latency_cycles,22
mtp_sector_eco2,bench_max_latency_cycles,22
mtp_sector_eco2,bench_veto_dropped_words,18639
mtp_sector_eco2,bench_veto_ranked_switch_edge_after_req,8
mtp_sector_eco2,bench_veto_reg_reset_writes_dropped,2
mtp_sector_eco2,bench_veto_reg_reset_writes_performed,6
mtp_sector_eco2,bench_veto_window_words,3218
mtp_sector_eco2,bench_veto_writes,0
mtp_sector_eco2,bench_workload_end_ns,183484
mtp_sector_eco2,bench_workload_start_ns,58495
mtp_sector_eco2,cell_area_um2,345616
mtp_sector_eco2,core_area_um2,1.6668e+06
mtp_sector_eco2,die_area_um2,1.76719e+06
mtp_sector_eco2,excepted_endpoints,0
mtp_sector_eco2,exceptions,6
mtp_sector_eco2,hold_slack_ns,0.095932
mtp_sector_eco2,period_ns,8.3167
mtp_sector_eco2,power_mw,41.2721
mtp_sector_eco2,setup_slack_ns,0.984584
mtp_sector_eco2,synth_cells,16275
mtp_sector_eco2,timed_endpoints,18441
mtp_sector_eco2,wire_length_um,1.403e+06
mtp_sector_rev2,bench_candidates_per_crossing,24
mtp_sector_rev2,bench_collision_candidates_per_cycle,1.01
mtp_sector_rev2,bench_collision_recovery_crossings,0
mtp_sector_rev2,bench_cycles,23301
mtp_sector_rev2,bench_lane_model_copies_max,51
mtp_sector_rev2,bench_lane_ranked_switch_edge_after_req,9
mtp_sector_rev2,bench_lane_switch_edges_after_req_max,9
mtp_sector_rev2,bench_lane_switch_edges_after_req_min,8
mtp_sector_rev2,bench_lane_window_edges_max,24
mtp_sector_rev2,bench_lane_window_edges_min,17
mtp_sector_rev2,bench_lane_window_words,3406
mtp_sector_rev2,bench_lane_write_positions,12
mtp_sector_rev2,bench_lane_writes,204
mtp_sector_rev2,bench_lane_writes_cut,0
mtp_sector_rev2,bench_lane_writes_resolved,45
mtp_sector_rev2,bench_lane_writes_with_window,201
mtp_sector_rev2,bench_latency_cycles,22
mtp_sector_rev2,bench_max_latency_cycles,22
mtp_sector_rev2,bench_veto_dropped_words,18639
mtp_sector_rev2,bench_veto_ranked_switch_edge_after_req,8
mtp_sector_rev2,bench_veto_reg_reset_writes_dropped,2
mtp_sector_rev2,bench_veto_reg_reset_writes_performed,6
mtp_sector_rev2,bench_veto_window_words,3218
mtp_sector_rev2,bench_veto_writes,0
mtp_sector_rev2,bench_workload_end_ns,183484
mtp_sector_rev2,bench_workload_start_ns,58495
mtp_sector_rev2,cell_area_um2,338986
mtp_sector_rev2,core_area_um2,1.6668e+06
mtp_sector_rev2,die_area_um2,1.76719e+06
mtp_sector_rev2,excepted_endpoints,0
mtp_sector_rev2,exceptions,6
mtp_sector_rev2,hold_slack_ns,0.101126
mtp_sector_rev2,period_ns,8.3167
mtp_sector_rev2,power_mw,39.1633
mtp_sector_rev2,setup_slack_ns,0.146581
mtp_sector_rev2,synth_cells,16275
mtp_sector_rev2,timed_endpoints,18483
mtp_sector_rev2,wire_length_um,1.36435e+06
mtp_sector_spares,bench_candidates_per_crossing,24
mtp_sector_spares,bench_collision_candidates_per_cycle,1.01
mtp_sector_spares,bench_collision_recovery_crossings,0
mtp_sector_spares,bench_cycles,23301
mtp_sector_spares,bench_lane_model_copies_max,51
mtp_sector_spares,bench_lane_ranked_switch_edge_after_req,9
mtp_sector_spares,bench_lane_switch_edges_after_req_max,9
mtp_sector_spares,bench_lane_switch_edges_after_req_min,8
mtp_sector_spares,bench_lane_window_edges_max,24
mtp_sector_spares,bench_lane_window_edges_min,17
mtp_sector_spares,bench_lane_window_words,3406
mtp_sector_spares,bench_lane_write_positions,12
mtp_sector_spares,bench_lane_writes,204
mtp_sector_spares,bench_lane_writes_resolved,45
mtp_sector_spares,bench_lane_writes_with_window,201
mtp_sector_spares,bench_latency_cycles,22
mtp_sector_spares,bench_max_latency_cycles,22
mtp_sector_spares,bench_workload_end_ns,183484
mtp_sector_spares,bench_workload_start_ns,58495
mtp_sector_spares,cell_area_um2,345616
mtp_sector_spares,core_area_um2,1.6668e+06
mtp_sector_spares,die_area_um2,1.76719e+06
mtp_sector_spares,excepted_endpoints,0
mtp_sector_spares,exceptions,6
mtp_sector_spares,hold_slack_ns,0.095806
mtp_sector_spares,period_ns,8.3167
mtp_sector_spares,power_mw,41.2263
mtp_sector_spares,setup_slack_ns,0.993143
mtp_sector_spares,synth_cells,16390
mtp_sector_spares,timed_endpoints,18435
mtp_sector_spares,wire_length_um,1.39606e+06
mtp_sector_speed,bench_candidates_per_crossing,24
mtp_sector_speed,bench_collision_candidates_per_cycle,1.01
mtp_sector_speed,bench_collision_recovery_crossings,0
mtp_sector_speed,bench_cycles,24122
mtp_sector_speed,bench_lane_model_copies_max,48
mtp_sector_speed,bench_lane_ranked_switch_edge_after_req,9
mtp_sector_speed,bench_lane_switch_edges_after_req_max,9
mtp_sector_speed,bench_lane_switch_edges_after_req_min,8
mtp_sector_speed,bench_lane_window_edges_max,22
mtp_sector_speed,bench_lane_window_edges_min,19
mtp_sector_speed,bench_lane_window_words,3724
mtp_sector_speed,bench_lane_write_positions,12
mtp_sector_speed,bench_lane_writes,204
mtp_sector_speed,bench_lane_writes_cut,0
mtp_sector_speed,bench_lane_writes_resolved,42
mtp_sector_speed,bench_lane_writes_with_window,201
mtp_sector_speed,bench_latency_cycles,22
mtp_sector_speed,bench_max_latency_cycles,22
mtp_sector_speed,bench_veto_dropped_words,19707
mtp_sector_speed,bench_veto_ranked_switch_edge_after_req,9
mtp_sector_speed,bench_veto_reg_reset_writes_dropped,1
mtp_sector_speed,bench_veto_reg_reset_writes_performed,7
mtp_sector_speed,bench_veto_window_words,3503
mtp_sector_speed,bench_veto_writes,0
mtp_sector_speed,bench_workload_end_ns,172111
mtp_sector_speed,bench_workload_start_ns,58484
mtp_sector_speed,cell_area_um2,347735
mtp_sector_speed,core_area_um2,1.6668e+06
mtp_sector_speed,die_area_um2,1.76719e+06
mtp_sector_speed,excepted_endpoints,0
mtp_sector_speed,exceptions,6
mtp_sector_speed,hold_slack_ns,0.105911
mtp_sector_speed,period_ns,7.5606
mtp_sector_speed,power_mw,46.214
mtp_sector_speed,setup_slack_ns,0.341041
mtp_sector_speed,synth_cells,16384
mtp_sector_speed,timed_endpoints,18441
mtp_sector_speed,wire_length_um,1.56479e+06
mtp_top,bench_candidates_per_crossing,24
mtp_top,bench_collision_candidates_per_cycle,1.01
mtp_top,bench_collision_recovery_crossings,0
mtp_top,bench_cycles,23301
mtp_top,bench_latency_cycles,22
mtp_top,bench_max_latency_cycles,22
mtp_top,bench_workload_end_ns,183484
mtp_top,bench_workload_start_ns,58495
mtp_top,cell_area_um2,143566
mtp_top,core_area_um2,8.50512e+06
mtp_top,die_area_um2,8.9158e+06
mtp_top,excepted_endpoints,1228
mtp_top,exceptions,14
mtp_top,hold_slack_ns,0.10397
mtp_top,max_delays_ns,58.3167
mtp_top,period_ns,8.3167
mtp_top,power_mw,180.249
mtp_top,setup_slack_ns,0.45036
mtp_top,synth_cells,4784
mtp_top,timed_endpoints,11047
mtp_top,wire_length_um,1.1003e+06
mtp_top_deep,bench_accept_latency_max,1023
mtp_top_deep,bench_candidates_per_crossing,24
mtp_top_deep,bench_collision_candidates_per_cycle,1.01
mtp_top_deep,bench_collision_recovery_crossings,0
mtp_top_deep,bench_cycles,23334
mtp_top_deep,bench_full_queue_discards,41
mtp_top_deep,bench_full_queue_model_copies_max,8
mtp_top_deep,bench_full_queue_read_windows,160
mtp_top_deep,bench_lane_model_copies_max,51
mtp_top_deep,bench_lane_ranked_switch_edge_after_req,9
mtp_top_deep,bench_lane_switch_edges_after_req_max,9
mtp_top_deep,bench_lane_switch_edges_after_req_min,8
mtp_top_deep,bench_lane_window_edges_max,24
mtp_top_deep,bench_lane_window_edges_min,17
mtp_top_deep,bench_lane_window_words,3406
mtp_top_deep,bench_lane_write_positions,12
mtp_top_deep,bench_lane_writes,204
mtp_top_deep,bench_lane_writes_cut,0
mtp_top_deep,bench_lane_writes_resolved,45
mtp_top_deep,bench_lane_writes_with_window,201
mtp_top_deep,bench_latency_cycles,22
mtp_top_deep,bench_max_latency_cycles,22
mtp_top_deep,bench_veto_dropped_words,18639
mtp_top_deep,bench_veto_ranked_switch_edge_after_req,8
mtp_top_deep,bench_veto_reg_reset_writes_dropped,2
mtp_top_deep,bench_veto_reg_reset_writes_performed,6
mtp_top_deep,bench_veto_window_words,3218
mtp_top_deep,bench_veto_writes,0
mtp_top_deep,bench_workload_end_ns,183484
mtp_top_deep,bench_workload_readout_reads,5009
mtp_top_deep,bench_workload_readout_writes,5010
mtp_top_deep,bench_workload_start_ns,58495
mtp_top_deep,cell_area_um2,151034
mtp_top_deep,core_area_um2,8.91249e+06
mtp_top_deep,die_area_um2,9.33857e+06
mtp_top_deep,excepted_endpoints,1810
mtp_top_deep,exceptions,14
mtp_top_deep,hold_slack_ns,0.110134
mtp_top_deep,max_delays_ns,58.3167
mtp_top_deep,period_ns,8.3167
mtp_top_deep,power_mw,183.247
mtp_top_deep,setup_slack_ns,0.334509
mtp_top_deep,synth_cells,4942
mtp_top_deep,timed_endpoints,11344
mtp_top_deep,wire_length_um,1.25364e+06
mtp_top_eco1,bench_candidates_per_crossing,24
mtp_top_eco1,bench_collision_candidates_per_cycle,1.01
mtp_top_eco1,bench_collision_recovery_crossings,0
mtp_top_eco1,bench_cycles,23301
mtp_top_eco1,bench_lane_model_copies_max,51
mtp_top_eco1,bench_lane_ranked_switch_edge_after_req,9
mtp_top_eco1,bench_lane_switch_edges_after_req_max,9
mtp_top_eco1,bench_lane_switch_edges_after_req_min,8
mtp_top_eco1,bench_lane_window_edges_max,24
mtp_top_eco1,bench_lane_window_edges_min,17
mtp_top_eco1,bench_lane_window_words,3406
mtp_top_eco1,bench_lane_write_positions,12
mtp_top_eco1,bench_lane_writes,204
mtp_top_eco1,bench_lane_writes_resolved,45
mtp_top_eco1,bench_lane_writes_with_window,201
mtp_top_eco1,bench_latency_cycles,22
mtp_top_eco1,bench_max_latency_cycles,22
mtp_top_eco1,bench_workload_end_ns,183484
mtp_top_eco1,bench_workload_start_ns,58495
mtp_top_eco1,cell_area_um2,143566
mtp_top_eco1,core_area_um2,8.50512e+06
mtp_top_eco1,die_area_um2,8.9158e+06
mtp_top_eco1,excepted_endpoints,1228
mtp_top_eco1,exceptions,14
mtp_top_eco1,hold_slack_ns,0.10397
mtp_top_eco1,max_delays_ns,58.3167
mtp_top_eco1,period_ns,8.3167
mtp_top_eco1,power_mw,180.533
mtp_top_eco1,setup_slack_ns,0.404579
mtp_top_eco1,synth_cells,4784
mtp_top_eco1,timed_endpoints,11047
mtp_top_eco1,wire_length_um,1.1003e+06
mtp_top_eco2,bench_candidates_per_crossing,24
mtp_top_eco2,bench_collision_candidates_per_cycle,1.01
mtp_top_eco2,bench_collision_recovery_crossings,0
mtp_top_eco2,bench_cycles,23301
mtp_top_eco2,bench_lane_model_copies_max,51
mtp_top_eco2,bench_lane_ranked_switch_edge_after_req,9
mtp_top_eco2,bench_lane_switch_edges_after_req_max,9
mtp_top_eco2,bench_lane_switch_edges_after_req_min,8
mtp_top_eco2,bench_lane_window_edges_max,24
mtp_top_eco2,bench_lane_window_edges_min,17
mtp_top_eco2,bench_lane_window_words,3406
mtp_top_eco2,bench_lane_write_positions,12
mtp_top_eco2,bench_lane_writes,204
mtp_top_eco2,bench_lane_writes_cut,0
mtp_top_eco2,bench_lane_writes_resolved,45
mtp_top_eco2,bench_lane_writes_with_window,201
mtp_top_eco2,bench_latency_cycles,22
mtp_top_eco2,bench_max_latency_cycles,22
mtp_top_eco2,bench_veto_dropped_words,18639
mtp_top_eco2,bench_veto_ranked_switch_edge_after_req,8
mtp_top_eco2,bench_veto_reg_reset_writes_dropped,2
mtp_top_eco2,bench_veto_reg_reset_writes_performed,6
mtp_top_eco2,bench_veto_window_words,3218
mtp_top_eco2,bench_veto_writes,0
mtp_top_eco2,bench_workload_end_ns,183484
mtp_top_eco2,bench_workload_start_ns,58495
mtp_top_eco2,cell_area_um2,149445
mtp_top_eco2,core_area_um2,8.50512e+06
mtp_top_eco2,die_area_um2,8.9158e+06
mtp_top_eco2,excepted_endpoints,1228
mtp_top_eco2,exceptions,14
mtp_top_eco2,hold_slack_ns,0.10397
mtp_top_eco2,max_delays_ns,58.3167
mtp_top_eco2,period_ns,8.3167
mtp_top_eco2,power_mw,180.726
mtp_top_eco2,setup_slack_ns,0.403869
mtp_top_eco2,synth_cells,4784
mtp_top_eco2,timed_endpoints,11047
mtp_top_eco2,wire_length_um,1.10425e+06
mtp_top_rev2,bench_candidates_per_crossing,24
mtp_top_rev2,bench_collision_candidates_per_cycle,1.01
mtp_top_rev2,bench_collision_recovery_crossings,0
mtp_top_rev2,bench_cycles,23301
mtp_top_rev2,bench_lane_model_copies_max,51
mtp_top_rev2,bench_lane_ranked_switch_edge_after_req,9
mtp_top_rev2,bench_lane_switch_edges_after_req_max,9
mtp_top_rev2,bench_lane_switch_edges_after_req_min,8
mtp_top_rev2,bench_lane_window_edges_max,24
mtp_top_rev2,bench_lane_window_edges_min,17
mtp_top_rev2,bench_lane_window_words,3406
mtp_top_rev2,bench_lane_write_positions,12
mtp_top_rev2,bench_lane_writes,204
mtp_top_rev2,bench_lane_writes_cut,0
mtp_top_rev2,bench_lane_writes_resolved,45
mtp_top_rev2,bench_lane_writes_with_window,201
mtp_top_rev2,bench_latency_cycles,22
mtp_top_rev2,bench_max_latency_cycles,22
mtp_top_rev2,bench_veto_dropped_words,18639
mtp_top_rev2,bench_veto_ranked_switch_edge_after_req,8
mtp_top_rev2,bench_veto_reg_reset_writes_dropped,2
mtp_top_rev2,bench_veto_reg_reset_writes_performed,6
mtp_top_rev2,bench_veto_window_words,3218
mtp_top_rev2,bench_veto_writes,0
mtp_top_rev2,bench_workload_end_ns,183484
mtp_top_rev2,bench_workload_start_ns,58495
mtp_top_rev2,cell_area_um2,156673
mtp_top_rev2,core_area_um2,8.50512e+06
mtp_top_rev2,die_area_um2,8.9158e+06
mtp_top_rev2,excepted_endpoints,1254
mtp_top_rev2,exceptions,14
mtp_top_rev2,hold_slack_ns,0.074479
mtp_top_rev2,max_delays_ns,58.3167
mtp_top_rev2,period_ns,8.3167
mtp_top_rev2,power_mw,171.682
mtp_top_rev2,setup_slack_ns,0.593784
mtp_top_rev2,synth_cells,4784
mtp_top_rev2,timed_endpoints,11104
mtp_top_rev2,wire_length_um,1.12546e+06
mtp_top_spares,bench_candidates_per_crossing,24
mtp_top_spares,bench_collision_candidates_per_cycle,1.01
mtp_top_spares,bench_collision_recovery_crossings,0
mtp_top_spares,bench_cycles,23301
mtp_top_spares,bench_lane_model_copies_max,51
mtp_top_spares,bench_lane_ranked_switch_edge_after_req,9
mtp_top_spares,bench_lane_switch_edges_after_req_max,9
mtp_top_spares,bench_lane_switch_edges_after_req_min,8
mtp_top_spares,bench_lane_window_edges_max,24
mtp_top_spares,bench_lane_window_edges_min,17
mtp_top_spares,bench_lane_window_words,3406
mtp_top_spares,bench_lane_write_positions,12
mtp_top_spares,bench_lane_writes,204
mtp_top_spares,bench_lane_writes_resolved,45
mtp_top_spares,bench_lane_writes_with_window,201
mtp_top_spares,bench_latency_cycles,22
mtp_top_spares,bench_max_latency_cycles,22
mtp_top_spares,bench_workload_end_ns,183484
mtp_top_spares,bench_workload_start_ns,58495
mtp_top_spares,cell_area_um2,149445
mtp_top_spares,core_area_um2,8.50512e+06
mtp_top_spares,die_area_um2,8.9158e+06
mtp_top_spares,excepted_endpoints,1228
mtp_top_spares,exceptions,14
mtp_top_spares,hold_slack_ns,0.10397
mtp_top_spares,max_delays_ns,58.3167
mtp_top_spares,period_ns,8.3167
mtp_top_spares,power_mw,180.543
mtp_top_spares,setup_slack_ns,0.403971
mtp_top_spares,synth_cells,4784
mtp_top_spares,timed_endpoints,11047
mtp_top_spares,wire_length_um,1.10425e+06
mtp_top_speed,bench_candidates_per_crossing,24
mtp_top_speed,bench_collision_candidates_per_cycle,1.01
mtp_top_speed,bench_collision_recovery_crossings,0
mtp_top_speed,bench_cycles,24122
mtp_top_speed,bench_lane_model_copies_max,48
mtp_top_speed,bench_lane_ranked_switch_edge_after_req,9
mtp_top_speed,bench_lane_switch_edges_after_req_max,9
mtp_top_speed,bench_lane_switch_edges_after_req_min,8
mtp_top_speed,bench_lane_window_edges_max,22
mtp_top_speed,bench_lane_window_edges_min,19
mtp_top_speed,bench_lane_window_words,3724
mtp_top_speed,bench_lane_write_positions,12
mtp_top_speed,bench_lane_writes,204
mtp_top_speed,bench_lane_writes_cut,0
mtp_top_speed,bench_lane_writes_resolved,42
mtp_top_speed,bench_lane_writes_with_window,201
mtp_top_speed,bench_latency_cycles,22
mtp_top_speed,bench_max_latency_cycles,22
mtp_top_speed,bench_veto_dropped_words,19707
mtp_top_speed,bench_veto_ranked_switch_edge_after_req,9
mtp_top_speed,bench_veto_reg_reset_writes_dropped,1
mtp_top_speed,bench_veto_reg_reset_writes_performed,7
mtp_top_speed,bench_veto_window_words,3503
mtp_top_speed,bench_veto_writes,0
mtp_top_speed,bench_workload_end_ns,172111
mtp_top_speed,bench_workload_start_ns,58484
mtp_top_speed,cell_area_um2,154014
mtp_top_speed,core_area_um2,8.50512e+06
mtp_top_speed,die_area_um2,8.9158e+06
mtp_top_speed,excepted_endpoints,1798
mtp_top_speed,exceptions,14
mtp_top_speed,hold_slack_ns,0.066548
mtp_top_speed,max_delays_ns,57.5606
mtp_top_speed,period_ns,7.5606
mtp_top_speed,power_mw,202.867
mtp_top_speed,setup_slack_ns,0.366403
mtp_top_speed,synth_cells,4988
mtp_top_speed,timed_endpoints,11288
mtp_top_speed,wire_length_um,1.39599e+06
