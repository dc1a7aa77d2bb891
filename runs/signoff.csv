name,figure,value
evp,bench_events_per_mcycle,23437
evp,bench_window_end_ns,799953
evp,bench_window_start_ns,718978
evp,cell_area_um2,2.1032e+06
evp,core_area_um2,4.22949e+06
evp,die_area_um2,4.32099e+06
evp,excepted_endpoints,2154
evp,exceptions,10
evp,hold_slack_ns,0.078378
evp,max_delays_ns,43.75
evp,period_ns,6.25
evp,power_mw,34.1597
evp,setup_slack_ns,0.096637
evp,synth_cells,114863
evp,timed_endpoints,55942
evp,wire_length_um,8.95312e+06
