name,figure,value
ifp,bench_busy_end_ns,678686
ifp,bench_busy_start_ns,205306
ifp,bench_core_cycles_per_interferogram,2367
ifp,bench_idle_end_ns,703766
ifp,bench_idle_start_ns,678766
ifp,cell_area_um2,617448
ifp,core_area_um2,3.43295e+06
ifp,die_area_um2,3.51544e+06
ifp,die_aspect_ratio,1.49998
ifp,excepted_endpoints,9994
ifp,exceptions,23
ifp,hold_slack_ns,0.003905
ifp,max_delays_ns,8.333
ifp,period_ns,8.333
ifp,power_mw,29.9227
ifp,setup_slack_ns,0.277041
ifp,synth_cells,31077
ifp,timed_endpoints,41866
ifp,wire_length_um,2.61968e+06
