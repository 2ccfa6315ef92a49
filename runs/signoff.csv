name,figure,value
ifp,bench_busy_end_ns,678696
ifp,bench_busy_start_ns,205316
ifp,bench_core_cycles_per_interferogram,2367
ifp,bench_idle_end_ns,703776
ifp,bench_idle_start_ns,678776
ifp,cell_area_um2,643453
ifp,core_area_um2,3.43295e+06
ifp,die_area_um2,3.51544e+06
ifp,die_aspect_ratio,1.49998
ifp,excepted_endpoints,10490
ifp,exceptions,23
ifp,hold_slack_ns,0.037965
ifp,max_delays_ns,8.333
ifp,period_ns,8.333
ifp,power_mw,31.4512
ifp,setup_slack_ns,0.676966
ifp,synth_cells,33001
ifp,timed_endpoints,43106
ifp,wire_length_um,2.78982e+06
