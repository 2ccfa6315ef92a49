name,figure,value
ifp,bench_busy_end_ns,678716
ifp,bench_busy_start_ns,205336
ifp,bench_core_cycles_per_interferogram,2367
ifp,bench_idle_end_ns,703796
ifp,bench_idle_start_ns,678796
ifp,cell_area_um2,659157
ifp,core_area_um2,3.43295e+06
ifp,die_area_um2,3.51544e+06
ifp,die_aspect_ratio,1.49998
ifp,excepted_endpoints,10490
ifp,exceptions,23
ifp,hold_slack_ns,0.027384
ifp,max_delays_ns,8.333
ifp,period_ns,8.333
ifp,power_mw,22.4568
ifp,setup_slack_ns,0.677092
ifp,synth_cells,33264
ifp,timed_endpoints,43106
ifp,wire_length_um,2.81368e+06
ifp_133,bench_busy_end_ns,612016
ifp_133,bench_busy_start_ns,185956
ifp_133,bench_core_cycles_per_interferogram,2367
ifp_133,bench_idle_end_ns,637096
ifp_133,bench_idle_start_ns,612096
ifp_133,cell_area_um2,658850
ifp_133,core_area_um2,3.43295e+06
ifp_133,die_area_um2,3.51544e+06
ifp_133,die_aspect_ratio,1.49998
ifp_133,excepted_endpoints,10490
ifp_133,exceptions,23
ifp_133,hold_slack_ns,0.084167
ifp_133,max_delays_ns,7.5
ifp_133,period_ns,7.5
ifp_133,power_mw,24.6054
ifp_133,setup_slack_ns,0.100297
ifp_133,synth_cells,33264
ifp_133,timed_endpoints,43106
ifp_133,wire_length_um,2.78897e+06
ifp_133_eco,bench_busy_end_ns,612016
ifp_133_eco,bench_busy_start_ns,185956
ifp_133_eco,bench_core_cycles_per_interferogram,2367
ifp_133_eco,bench_idle_end_ns,637096
ifp_133_eco,bench_idle_start_ns,612096
ifp_133_eco,cell_area_um2,658850
ifp_133_eco,core_area_um2,3.43295e+06
ifp_133_eco,die_area_um2,3.51544e+06
ifp_133_eco,die_aspect_ratio,1.49998
ifp_133_eco,excepted_endpoints,10318
ifp_133_eco,exceptions,23
ifp_133_eco,hold_slack_ns,0.084055
ifp_133_eco,max_delays_ns,7.5
ifp_133_eco,period_ns,7.5
ifp_133_eco,power_mw,24.6166
ifp_133_eco,setup_slack_ns,0.100297
ifp_133_eco,synth_cells,33228
ifp_133_eco,timed_endpoints,43118
ifp_133_eco,wire_length_um,2.79602e+06
ifp_eco,bench_busy_end_ns,678716
ifp_eco,bench_busy_start_ns,205336
ifp_eco,bench_core_cycles_per_interferogram,2367
ifp_eco,bench_idle_end_ns,703796
ifp_eco,bench_idle_start_ns,678796
ifp_eco,cell_area_um2,659157
ifp_eco,core_area_um2,3.43295e+06
ifp_eco,die_area_um2,3.51544e+06
ifp_eco,die_aspect_ratio,1.49998
ifp_eco,excepted_endpoints,10318
ifp_eco,exceptions,23
ifp_eco,hold_slack_ns,0.027392
ifp_eco,max_delays_ns,8.333
ifp_eco,period_ns,8.333
ifp_eco,power_mw,22.4642
ifp_eco,setup_slack_ns,0.676978
ifp_eco,synth_cells,33228
ifp_eco,timed_endpoints,43118
ifp_eco,wire_length_um,2.81967e+06
ifp_square,bench_busy_end_ns,678716
ifp_square,bench_busy_start_ns,205336
ifp_square,bench_core_cycles_per_interferogram,2367
ifp_square,bench_idle_end_ns,703796
ifp_square,bench_idle_start_ns,678796
ifp_square,cell_area_um2,667523
ifp_square,core_area_um2,3.43531e+06
ifp_square,die_area_um2,3.51518e+06
ifp_square,die_aspect_ratio,1
ifp_square,excepted_endpoints,10490
ifp_square,exceptions,23
ifp_square,hold_slack_ns,0.046549
ifp_square,max_delays_ns,8.333
ifp_square,period_ns,8.333
ifp_square,power_mw,23.911
ifp_square,setup_slack_ns,0.548522
ifp_square,synth_cells,33264
ifp_square,timed_endpoints,43106
ifp_square,wire_length_um,3.09104e+06
ifp_square_eco,bench_busy_end_ns,678716
ifp_square_eco,bench_busy_start_ns,205336
ifp_square_eco,bench_core_cycles_per_interferogram,2367
ifp_square_eco,bench_idle_end_ns,703796
ifp_square_eco,bench_idle_start_ns,678796
ifp_square_eco,cell_area_um2,667523
ifp_square_eco,core_area_um2,3.43531e+06
ifp_square_eco,die_area_um2,3.51518e+06
ifp_square_eco,die_aspect_ratio,1
ifp_square_eco,excepted_endpoints,10318
ifp_square_eco,exceptions,23
ifp_square_eco,hold_slack_ns,0.04655
ifp_square_eco,max_delays_ns,8.333
ifp_square_eco,period_ns,8.333
ifp_square_eco,power_mw,23.9166
ifp_square_eco,setup_slack_ns,0.548522
ifp_square_eco,synth_cells,33228
ifp_square_eco,timed_endpoints,43118
ifp_square_eco,wire_length_um,3.09732e+06
