name,figure,value
dbf,bench_ctu64_cycles,1030
dbf,bench_ctu_cycles,3761
dbf,bench_ctu_latency,3257
dbf,bench_quarter_interval,15044
dbf,bench_rows_per_cycle,4
dbf,bench_window_from_ns,1165.2
dbf,bench_window_to_ns,21584.4
dbf,cell_area_um2,17959.5
dbf,core_area_um2,105489
dbf,ctu_cycles_times_rows,15044
dbf,die_area_um2,108391
dbf,excepted_endpoints,4268
dbf,exceptions,13
dbf,hold_slack_ns,0.00855
dbf,max_delays_ns,15.709
dbf,period_ns,0.709
dbf,power_mw,185.241
dbf,setup_slack_ns,0.006638
dbf,synth_cells,88077
dbf,timed_endpoints,143615
dbf,wire_length_um,2.32505e+06
dbf_eco1,bench_ctu64_cycles,1030
dbf_eco1,bench_ctu_cycles,3761
dbf_eco1,bench_ctu_latency,3257
dbf_eco1,bench_quarter_interval,15044
dbf_eco1,bench_rows_per_cycle,4
dbf_eco1,bench_window_from_ns,1165.2
dbf_eco1,bench_window_to_ns,21584.4
dbf_eco1,cell_area_um2,17959.5
dbf_eco1,core_area_um2,105489
dbf_eco1,ctu_cycles_times_rows,15044
dbf_eco1,die_area_um2,108391
dbf_eco1,excepted_endpoints,4296
dbf_eco1,exceptions,13
dbf_eco1,hold_slack_ns,0.008558
dbf_eco1,max_delays_ns,15.709
dbf_eco1,period_ns,0.709
dbf_eco1,power_mw,184.862
dbf_eco1,setup_slack_ns,0.006638
dbf_eco1,synth_cells,88161
dbf_eco1,timed_endpoints,143693
dbf_eco1,wire_length_um,2.32833e+06
dbf_eco2,bench_ctu64_cycles,1030
dbf_eco2,bench_ctu_cycles,3761
dbf_eco2,bench_ctu_latency,3257
dbf_eco2,bench_quarter_interval,15044
dbf_eco2,bench_rows_per_cycle,4
dbf_eco2,bench_window_from_ns,1165.2
dbf_eco2,bench_window_to_ns,21584.4
dbf_eco2,cell_area_um2,17959.5
dbf_eco2,core_area_um2,105489
dbf_eco2,ctu_cycles_times_rows,15044
dbf_eco2,die_area_um2,108391
dbf_eco2,excepted_endpoints,4302
dbf_eco2,exceptions,13
dbf_eco2,hold_slack_ns,0.008556
dbf_eco2,max_delays_ns,15.709
dbf_eco2,period_ns,0.709
dbf_eco2,power_mw,184.867
dbf_eco2,setup_slack_ns,0.006638
dbf_eco2,synth_cells,88047
dbf_eco2,timed_endpoints,143713
dbf_eco2,wire_length_um,2.3303e+06
dbf_eco2_r2,bench_ctu64_cycles,2052
dbf_eco2_r2,bench_ctu_cycles,7470
dbf_eco2_r2,bench_ctu_latency,6966
dbf_eco2_r2,bench_quarter_interval,29880
dbf_eco2_r2,bench_rows_per_cycle,2
dbf_eco2_r2,bench_window_from_ns,1454.5
dbf_eco2_r2,bench_window_to_ns,42012.2
dbf_eco2_r2,cell_area_um2,15964
dbf_eco2_r2,core_area_um2,101751
dbf_eco2_r2,ctu_cycles_times_rows,14940
dbf_eco2_r2,die_area_um2,104601
dbf_eco2_r2,excepted_endpoints,4290
dbf_eco2_r2,exceptions,13
dbf_eco2_r2,hold_slack_ns,0.00486
dbf_eco2_r2,max_delays_ns,15.709
dbf_eco2_r2,period_ns,0.709
dbf_eco2_r2,power_mw,162.322
dbf_eco2_r2,setup_slack_ns,0.009727
dbf_eco2_r2,synth_cells,76053
dbf_eco2_r2,timed_endpoints,135913
dbf_eco2_r2,wire_length_um,2.22416e+06
dbf_r2,bench_ctu64_cycles,2052
dbf_r2,bench_ctu_cycles,7470
dbf_r2,bench_ctu_latency,6966
dbf_r2,bench_quarter_interval,29880
dbf_r2,bench_rows_per_cycle,2
dbf_r2,bench_window_from_ns,1454.5
dbf_r2,bench_window_to_ns,42012.2
dbf_r2,cell_area_um2,15940.2
dbf_r2,core_area_um2,101751
dbf_r2,ctu_cycles_times_rows,14940
dbf_r2,die_area_um2,104601
dbf_r2,excepted_endpoints,4284
dbf_r2,exceptions,13
dbf_r2,hold_slack_ns,0.004863
dbf_r2,max_delays_ns,15.709
dbf_r2,period_ns,0.709
dbf_r2,power_mw,162.281
dbf_r2,setup_slack_ns,0.009727
dbf_r2,synth_cells,75996
dbf_r2,timed_endpoints,135893
dbf_r2,wire_length_um,2.22348e+06
