name,figure,value
track_engine,bench_cycles_per_hit,8
track_engine,bench_wake_cycles_max,4
track_engine,cell_area_um2,119114
track_engine,core_area_um2,715106
track_engine,die_area_um2,1.37655e+06
track_engine,excepted_endpoints,146
track_engine,exceptions,6
track_engine,hold_slack_ns,0.074199
track_engine,max_delays_ns,4
track_engine,period_ns,8.51
track_engine,power_mw,14.1081
track_engine,setup_slack_ns,0.271466
track_engine,synth_cells,6882
track_engine,timed_endpoints,3489
track_engine,wire_length_um,357954
