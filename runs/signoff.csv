name,figure,value
evp,bench_events_per_mcycle,23437
evp,bench_window_end_ns,799953
evp,bench_window_start_ns,718978
evp,cell_area_um2,2.13346e+06
evp,core_area_um2,4.22949e+06
evp,die_area_um2,4.32099e+06
evp,excepted_endpoints,2348
evp,exceptions,10
evp,hold_slack_ns,0.103391
evp,max_delays_ns,43.75
evp,period_ns,6.25
evp,power_mw,29.11
evp,setup_slack_ns,0.17921
evp,synth_cells,113130
evp,timed_endpoints,57214
evp,wire_length_um,8.81214e+06
evp_metal,bench_events_per_mcycle,23437
evp_metal,bench_window_end_ns,799953
evp_metal,bench_window_start_ns,718978
evp_metal,cell_area_um2,2.12095e+06
evp_metal,core_area_um2,4.22949e+06
evp_metal,die_area_um2,4.32099e+06
evp_metal,excepted_endpoints,2328
evp_metal,exceptions,10
evp_metal,hold_slack_ns,0.096798
evp_metal,max_delays_ns,43.75
evp_metal,period_ns,6.25
evp_metal,power_mw,28.8647
evp_metal,setup_slack_ns,0.141358
evp_metal,synth_cells,113736
evp_metal,timed_endpoints,57164
evp_metal,wire_length_um,9.09162e+06
