name,figure,value
evp,bench_events_per_mcycle,23437
evp,bench_window_end_ns,799953
evp,bench_window_start_ns,718978
evp,cell_area_um2,2.28156e+06
evp,core_area_um2,4.22949e+06
evp,die_area_um2,4.32099e+06
evp,excepted_endpoints,2284
evp,exceptions,10
evp,hold_slack_ns,0.099718
evp,max_delays_ns,43.75
evp,period_ns,6.25
evp,power_mw,31.6332
evp,setup_slack_ns,0.111133
evp,synth_cells,123191
evp,timed_endpoints,57376
evp,wire_length_um,9.80448e+06
