name,figure,value
dace_csg,bench_model_maccess_per_s,450
dace_csg,bench_west_east_cycles,5
dace_csg,bench_workload_window_end_ns,25822
dace_csg,bench_workload_window_start_ns,16815
dace_csg,cell_area_um2,7817.31
dace_csg,core_area_um2,27777.1
dace_csg,die_area_um2,29275.7
dace_csg,excepted_endpoints,348
dace_csg,exceptions,14
dace_csg,hold_slack_ns,0.001022
dace_csg,max_delays_ns,11.111
dace_csg,period_ns,1.111
dace_csg,power_mw,42.3548
dace_csg,setup_slack_ns,0.008155
dace_csg,synth_cells,52989
dace_csg,timed_endpoints,37942
dace_csg,wire_length_um,509689
dace_csg_eco,bench_model_maccess_per_s,450
dace_csg_eco,bench_west_east_cycles,5
dace_csg_eco,bench_workload_window_end_ns,25822
dace_csg_eco,bench_workload_window_start_ns,16815
dace_csg_eco,cell_area_um2,7890.68
dace_csg_eco,core_area_um2,27777.1
dace_csg_eco,die_area_um2,29275.7
dace_csg_eco,excepted_endpoints,348
dace_csg_eco,exceptions,14
dace_csg_eco,hold_slack_ns,0.008695
dace_csg_eco,max_delays_ns,11.111
dace_csg_eco,period_ns,1.111
dace_csg_eco,power_mw,42.3771
dace_csg_eco,setup_slack_ns,0.002741
dace_csg_eco,synth_cells,52782
dace_csg_eco,timed_endpoints,37970
dace_csg_eco,wire_length_um,514181
