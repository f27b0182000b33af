name,figure,value
otb_chip,bench_cycles_per_hit,8
otb_chip,bench_wake_cycles_max,4
otb_chip,cell_area_um2,639609
otb_chip,core_area_um2,9.19072e+06
otb_chip,die_area_um2,1.41e+07
otb_chip,excepted_endpoints,5135
otb_chip,exceptions,27
otb_chip,hold_slack_ns,0.066964
otb_chip,max_delays_ns,103.54
otb_chip,period_ns,8.51
otb_chip,power_mw,96.6989
otb_chip,setup_slack_ns,0.883517
otb_chip,synth_cells,30558
otb_chip,timed_endpoints,26046
otb_chip,wire_length_um,2.34064e+06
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
