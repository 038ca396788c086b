name,figure,value
cluster,bench_chained_groups_per_cycle,3.2
cluster,bench_chained_vd_groups_per_cycle,3.2
cluster,bench_chained_vd_window_end_ns,8035.3
cluster,bench_chained_vd_window_start_ns,6924.3
cluster,bench_chained_vs2_groups_per_cycle,3.2
cluster,bench_chained_vs2_window_end_ns,6573.2
cluster,bench_chained_vs2_window_start_ns,5462.2
cluster,bench_chained_window_end_ns,4537.9
cluster,bench_chained_window_start_ns,2315.9
cluster,bench_compare_use_elements_per_cycle,6.155
cluster,bench_compare_use_window_end_ns,10965
cluster,bench_compare_use_window_start_ns,8743
cluster,bench_cycles,9338
cluster,bench_dense_elements_per_cycle,8
cluster,bench_dense_window_end_ns,4417.9
cluster,bench_dense_window_start_ns,1751.5
cluster,bench_load_drain_groups_per_cycle,0.97
cluster,bench_sparse_compare_use_groups_per_cycle,2.912
cluster,bench_sparse_compare_use_window_end_ns,14495.8
cluster,bench_sparse_compare_use_window_start_ns,13384.8
cluster,bench_sparse_groups_per_cycle,4
cluster,bench_sparse_window_end_ns,8015.3
cluster,bench_sparse_window_start_ns,5348.9
cluster,cell_area_um2,4738.88
cluster,core_area_um2,72465.7
cluster,die_area_um2,73705
cluster,excepted_endpoints,4156
cluster,exceptions,10
cluster,hold_slack_ns,0.00045
cluster,max_delays_ns,5.661
cluster,period_ns,1.111
cluster,power_mw,179.593
cluster,setup_slack_ns,0.027049
cluster,synth_cells,31504
cluster,timed_endpoints,22396
cluster,wire_length_um,345316
cluster,workload_power_mw,101.593
cluster-final,bench_chained_groups_per_cycle,3.2
cluster-final,bench_chained_vd_groups_per_cycle,3.2
cluster-final,bench_chained_vd_window_end_ns,8035.3
cluster-final,bench_chained_vd_window_start_ns,6924.3
cluster-final,bench_chained_vs2_groups_per_cycle,3.2
cluster-final,bench_chained_vs2_window_end_ns,6573.2
cluster-final,bench_chained_vs2_window_start_ns,5462.2
cluster-final,bench_chained_window_end_ns,4537.9
cluster-final,bench_chained_window_start_ns,2315.9
cluster-final,bench_compare_use_elements_per_cycle,6.155
cluster-final,bench_compare_use_window_end_ns,10965
cluster-final,bench_compare_use_window_start_ns,8743
cluster-final,bench_cycles,9338
cluster-final,bench_dense_elements_per_cycle,8
cluster-final,bench_dense_window_end_ns,4417.9
cluster-final,bench_dense_window_start_ns,1751.5
cluster-final,bench_load_drain_groups_per_cycle,0.97
cluster-final,bench_sparse_compare_use_groups_per_cycle,2.912
cluster-final,bench_sparse_compare_use_window_end_ns,14495.8
cluster-final,bench_sparse_compare_use_window_start_ns,13384.8
cluster-final,bench_sparse_groups_per_cycle,4
cluster-final,bench_sparse_window_end_ns,8015.3
cluster-final,bench_sparse_window_start_ns,5348.9
cluster-final,cell_area_um2,5185.3
cluster-final,core_area_um2,72465.7
cluster-final,die_area_um2,73705
cluster-final,excepted_endpoints,4192
cluster-final,exceptions,10
cluster-final,hold_slack_ns,0.002861
cluster-final,max_delays_ns,5.661
cluster-final,period_ns,1.111
cluster-final,power_mw,185.144
cluster-final,setup_slack_ns,0.003779
cluster-final,synth_cells,35135
cluster-final,timed_endpoints,24874
cluster-final,wire_length_um,384987
cluster-final,workload_power_mw,107.144
lane,bench_chained_groups_per_cycle,3.2
lane,bench_chained_vd_groups_per_cycle,3.2
lane,bench_chained_vd_window_end_ns,8035.3
lane,bench_chained_vd_window_start_ns,6924.3
lane,bench_chained_vs2_groups_per_cycle,3.2
lane,bench_chained_vs2_window_end_ns,6573.2
lane,bench_chained_vs2_window_start_ns,5462.2
lane,bench_chained_window_end_ns,4537.9
lane,bench_chained_window_start_ns,2315.9
lane,bench_compare_use_elements_per_cycle,6.155
lane,bench_compare_use_window_end_ns,10965
lane,bench_compare_use_window_start_ns,8743
lane,bench_cycles,9338
lane,bench_dense_elements_per_cycle,8
lane,bench_dense_window_end_ns,4417.9
lane,bench_dense_window_start_ns,1751.5
lane,bench_load_drain_groups_per_cycle,0.97
lane,bench_sparse_compare_use_groups_per_cycle,2.912
lane,bench_sparse_compare_use_window_end_ns,14495.8
lane,bench_sparse_compare_use_window_start_ns,13384.8
lane,bench_sparse_groups_per_cycle,4
lane,bench_sparse_window_end_ns,8015.3
lane,bench_sparse_window_start_ns,5348.9
lane,cell_area_um2,4836.89
lane,core_area_um2,12261.2
lane,die_area_um2,12772.1
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.004939
lane,period_ns,1.111
lane,power_mw,38.5957
lane,setup_slack_ns,0.037314
lane,synth_cells,37632
lane,timed_endpoints,18810
lane,wire_length_um,201425
lane,workload_power_mw,22.5957
lane-final,bench_chained_groups_per_cycle,3.2
lane-final,bench_chained_vd_groups_per_cycle,3.2
lane-final,bench_chained_vd_window_end_ns,8035.3
lane-final,bench_chained_vd_window_start_ns,6924.3
lane-final,bench_chained_vs2_groups_per_cycle,3.2
lane-final,bench_chained_vs2_window_end_ns,6573.2
lane-final,bench_chained_vs2_window_start_ns,5462.2
lane-final,bench_chained_window_end_ns,4537.9
lane-final,bench_chained_window_start_ns,2315.9
lane-final,bench_compare_use_elements_per_cycle,6.155
lane-final,bench_compare_use_window_end_ns,10965
lane-final,bench_compare_use_window_start_ns,8743
lane-final,bench_cycles,9338
lane-final,bench_dense_elements_per_cycle,8
lane-final,bench_dense_window_end_ns,4417.9
lane-final,bench_dense_window_start_ns,1751.5
lane-final,bench_load_drain_groups_per_cycle,0.97
lane-final,bench_sparse_compare_use_groups_per_cycle,2.912
lane-final,bench_sparse_compare_use_window_end_ns,14495.8
lane-final,bench_sparse_compare_use_window_start_ns,13384.8
lane-final,bench_sparse_groups_per_cycle,4
lane-final,bench_sparse_window_end_ns,8015.3
lane-final,bench_sparse_window_start_ns,5348.9
lane-final,cell_area_um2,5196.09
lane-final,core_area_um2,12261.2
lane-final,die_area_um2,12772.1
lane-final,excepted_endpoints,0
lane-final,exceptions,2
lane-final,hold_slack_ns,0.010018
lane-final,period_ns,1.111
lane-final,power_mw,39.6535
lane-final,setup_slack_ns,0.016906
lane-final,synth_cells,40107
lane-final,timed_endpoints,20578
lane-final,wire_length_um,220717
lane-final,workload_power_mw,23.6535
