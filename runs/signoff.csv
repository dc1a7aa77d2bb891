name,figure,value
evp,bench_events_per_mcycle,23437
evp,bench_window_end_ns,799953
evp,bench_window_start_ns,718978
evp,cell_area_um2,2.11957e+06
evp,core_area_um2,4.22949e+06
evp,die_area_um2,4.32099e+06
evp,excepted_endpoints,2286
evp,exceptions,10
evp,hold_slack_ns,0.105277
evp,max_delays_ns,43.75
evp,period_ns,6.25
evp,power_mw,29.1259
evp,setup_slack_ns,0.140269
evp,synth_cells,113271
evp,timed_endpoints,57338
evp,wire_length_um,8.88852e+06
