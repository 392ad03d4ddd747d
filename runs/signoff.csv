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
