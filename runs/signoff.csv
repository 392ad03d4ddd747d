name,figure,value
truss_lse,bench_lanes,6
truss_lse,bench_virus_end_ns,429410
truss_lse,bench_virus_start_ns,478
truss_lse,bench_walk_rate,0.973
truss_lse,cell_area_um2,1.79863e+06
truss_lse,core_area_um2,5.08161e+06
truss_lse,die_area_um2,5.35319e+06
truss_lse,excepted_endpoints,22294
truss_lse,exceptions,7
truss_lse,hold_slack_ns,0.045784
truss_lse,max_delays_ns,7.692
truss_lse,period_ns,7.692
truss_lse,power_mw,81.2006
truss_lse,setup_slack_ns,0.223507
truss_lse,synth_cells,107394
truss_lse,timed_endpoints,104253
truss_lse,walk_rate_per_lane,1.29733
truss_lse,wire_length_um,7.70146e+06
truss_lse_bist_groups,bench_bist_group0_end_ns,79193
truss_lse_bist_groups,bench_bist_group0_start_ns,434.598
truss_lse_bist_groups,bench_bist_group1_end_ns,157959
truss_lse_bist_groups,bench_bist_group1_start_ns,79200.7
truss_lse_bist_groups,bench_bist_group2_end_ns,236725
truss_lse_bist_groups,bench_bist_group2_start_ns,157967
truss_lse_bist_groups,bench_bist_group3_end_ns,315491
truss_lse_bist_groups,bench_bist_group3_start_ns,236733
truss_lse_bist_groups,bench_bist_group4_end_ns,394257
truss_lse_bist_groups,bench_bist_group4_start_ns,315499
truss_lse_bist_groups,bench_lanes,6
truss_lse_bist_groups,bench_virus_end_ns,429410
truss_lse_bist_groups,bench_virus_start_ns,478
truss_lse_bist_groups,bench_walk_rate,0.973
truss_lse_bist_groups,cell_area_um2,1.81004e+06
truss_lse_bist_groups,core_area_um2,5.08161e+06
truss_lse_bist_groups,die_area_um2,5.35319e+06
truss_lse_bist_groups,excepted_endpoints,22450
truss_lse_bist_groups,exceptions,7
truss_lse_bist_groups,hold_slack_ns,0.050734
truss_lse_bist_groups,max_delays_ns,7.692
truss_lse_bist_groups,period_ns,7.692
truss_lse_bist_groups,power_mw,81.9499
truss_lse_bist_groups,setup_slack_ns,0.191882
truss_lse_bist_groups,synth_cells,107718
truss_lse_bist_groups,timed_endpoints,104955
truss_lse_bist_groups,walk_rate_per_lane,1.29733
truss_lse_bist_groups,wire_length_um,7.9481e+06
truss_lse_input_reset,bench_bist_group0_end_ns,79193
truss_lse_input_reset,bench_bist_group0_start_ns,434.598
truss_lse_input_reset,bench_bist_group1_end_ns,157959
truss_lse_input_reset,bench_bist_group1_start_ns,79200.7
truss_lse_input_reset,bench_bist_group2_end_ns,236725
truss_lse_input_reset,bench_bist_group2_start_ns,157967
truss_lse_input_reset,bench_bist_group3_end_ns,315491
truss_lse_input_reset,bench_bist_group3_start_ns,236733
truss_lse_input_reset,bench_bist_group4_end_ns,394257
truss_lse_input_reset,bench_bist_group4_start_ns,315499
truss_lse_input_reset,bench_lanes,6
truss_lse_input_reset,bench_virus_end_ns,429410
truss_lse_input_reset,bench_virus_start_ns,478
truss_lse_input_reset,bench_walk_rate,0.973
truss_lse_input_reset,cell_area_um2,1.84941e+06
truss_lse_input_reset,core_area_um2,5.08161e+06
truss_lse_input_reset,die_area_um2,5.35319e+06
truss_lse_input_reset,excepted_endpoints,23076
truss_lse_input_reset,exceptions,10
truss_lse_input_reset,hold_slack_ns,0.05038
truss_lse_input_reset,max_delays_ns,7.692
truss_lse_input_reset,period_ns,7.692
truss_lse_input_reset,power_mw,82.9641
truss_lse_input_reset,setup_slack_ns,0.153404
truss_lse_input_reset,synth_cells,107783
truss_lse_input_reset,timed_endpoints,115873
truss_lse_input_reset,walk_rate_per_lane,1.29733
truss_lse_input_reset,wire_length_um,7.99501e+06
truss_lse_shift_hold,bench_bist_group0_end_ns,79193
truss_lse_shift_hold,bench_bist_group0_start_ns,434.598
truss_lse_shift_hold,bench_bist_group1_end_ns,157959
truss_lse_shift_hold,bench_bist_group1_start_ns,79200.7
truss_lse_shift_hold,bench_bist_group2_end_ns,236725
truss_lse_shift_hold,bench_bist_group2_start_ns,157967
truss_lse_shift_hold,bench_bist_group3_end_ns,315491
truss_lse_shift_hold,bench_bist_group3_start_ns,236733
truss_lse_shift_hold,bench_bist_group4_end_ns,394257
truss_lse_shift_hold,bench_bist_group4_start_ns,315499
truss_lse_shift_hold,bench_lanes,6
truss_lse_shift_hold,bench_virus_end_ns,429410
truss_lse_shift_hold,bench_virus_start_ns,478
truss_lse_shift_hold,bench_walk_rate,0.973
truss_lse_shift_hold,cell_area_um2,1.8105e+06
truss_lse_shift_hold,core_area_um2,5.08161e+06
truss_lse_shift_hold,die_area_um2,5.35319e+06
truss_lse_shift_hold,excepted_endpoints,23064
truss_lse_shift_hold,exceptions,11
truss_lse_shift_hold,hold_slack_ns,0.050157
truss_lse_shift_hold,max_delays_ns,7.692
truss_lse_shift_hold,period_ns,7.692
truss_lse_shift_hold,power_mw,81.9763
truss_lse_shift_hold,setup_slack_ns,0.177223
truss_lse_shift_hold,synth_cells,107766
truss_lse_shift_hold,timed_endpoints,115852
truss_lse_shift_hold,walk_rate_per_lane,1.29733
truss_lse_shift_hold,wire_length_um,7.94703e+06
truss_lse_spares,bench_bist_group0_end_ns,79193
truss_lse_spares,bench_bist_group0_start_ns,434.598
truss_lse_spares,bench_bist_group1_end_ns,157959
truss_lse_spares,bench_bist_group1_start_ns,79200.7
truss_lse_spares,bench_bist_group2_end_ns,236725
truss_lse_spares,bench_bist_group2_start_ns,157967
truss_lse_spares,bench_bist_group3_end_ns,315491
truss_lse_spares,bench_bist_group3_start_ns,236733
truss_lse_spares,bench_bist_group4_end_ns,394257
truss_lse_spares,bench_bist_group4_start_ns,315499
truss_lse_spares,bench_lanes,6
truss_lse_spares,bench_virus_end_ns,429410
truss_lse_spares,bench_virus_start_ns,478
truss_lse_spares,bench_walk_rate,0.973
truss_lse_spares,cell_area_um2,1.84941e+06
truss_lse_spares,core_area_um2,5.08161e+06
truss_lse_spares,die_area_um2,5.35319e+06
truss_lse_spares,excepted_endpoints,23064
truss_lse_spares,exceptions,11
truss_lse_spares,hold_slack_ns,0.05038
truss_lse_spares,max_delays_ns,7.692
truss_lse_spares,period_ns,7.692
truss_lse_spares,power_mw,82.9581
truss_lse_spares,setup_slack_ns,0.159922
truss_lse_spares,synth_cells,107766
truss_lse_spares,timed_endpoints,115852
truss_lse_spares,walk_rate_per_lane,1.29733
truss_lse_spares,wire_length_um,7.98926e+06
