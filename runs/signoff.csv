name,figure,value
dbf,bench_ctu_cycles,3761
dbf,bench_quarter_interval,15044
dbf,bench_rows_per_cycle,4
dbf,bench_window_from_ns,1165.2
dbf,bench_window_to_ns,21584.4
dbf,cell_area_um2,17796.4
dbf,core_area_um2,105489
dbf,ctu_cycles_times_rows,15044
dbf,die_area_um2,108391
dbf,excepted_endpoints,4268
dbf,exceptions,13
dbf,hold_slack_ns,0.009238
dbf,max_delays_ns,15.709
dbf,period_ns,0.709
dbf,power_mw,185.775
dbf,setup_slack_ns,0.007829
dbf,synth_cells,88077
dbf,timed_endpoints,143588
dbf,wire_length_um,2.33342e+06
