name,figure,value
otb_chip,bench_cycles_per_hit,8
otb_chip,bench_wake_cycles_max,4
otb_chip,cell_area_um2,693270
otb_chip,core_area_um2,7.44995e+06
otb_chip,die_area_um2,1.19232e+07
otb_chip,excepted_endpoints,5529
otb_chip,exceptions,23
otb_chip,hold_slack_ns,0.090799
otb_chip,max_delays_ns,103.54
otb_chip,period_ns,8.51
otb_chip,power_mw,81.0128
otb_chip,setup_slack_ns,0.523451
otb_chip,synth_cells,31769
otb_chip,timed_endpoints,27247
otb_chip,wire_length_um,3.0676e+06
otb_chip_130,bench_cycles_per_hit,8
otb_chip_130,bench_wake_cycles_max,4
otb_chip_130,cell_area_um2,689490
otb_chip_130,core_area_um2,7.44995e+06
otb_chip_130,die_area_um2,1.19232e+07
otb_chip_130,excepted_endpoints,5531
otb_chip_130,exceptions,23
otb_chip_130,hit_rate_mhits,16.2507
otb_chip_130,hold_slack_ns,0.079247
otb_chip_130,max_delays_ns,100.268
otb_chip_130,period_ns,7.692
otb_chip_130,power_mw,87.8633
otb_chip_130,setup_slack_ns,0.136743
otb_chip_130,synth_cells,32022
otb_chip_130,timed_endpoints,27246
otb_chip_130,wire_length_um,3.13291e+06
otb_chip_eco,bench_cycles_per_hit,8
otb_chip_eco,bench_wake_cycles_max,4
otb_chip_eco,cell_area_um2,671698
otb_chip_eco,core_area_um2,7.44602e+06
otb_chip_eco,die_area_um2,1.19232e+07
otb_chip_eco,excepted_endpoints,5163
otb_chip_eco,exceptions,23
otb_chip_eco,hold_slack_ns,0.024304
otb_chip_eco,max_delays_ns,103.54
otb_chip_eco,period_ns,8.51
otb_chip_eco,power_mw,79.5151
otb_chip_eco,setup_slack_ns,0.686821
otb_chip_eco,synth_cells,30510
otb_chip_eco,timed_endpoints,26210
otb_chip_eco,wire_length_um,2.77142e+06
otb_chip_eco2,bench_cycles_per_hit,8
otb_chip_eco2,bench_wake_cycles_max,4
otb_chip_eco2,cell_area_um2,671698
otb_chip_eco2,core_area_um2,7.44602e+06
otb_chip_eco2,die_area_um2,1.19232e+07
otb_chip_eco2,excepted_endpoints,5163
otb_chip_eco2,exceptions,23
otb_chip_eco2,hold_slack_ns,0.02421
otb_chip_eco2,max_delays_ns,103.54
otb_chip_eco2,period_ns,8.51
otb_chip_eco2,power_mw,79.5171
otb_chip_eco2,setup_slack_ns,0.685544
otb_chip_eco2,synth_cells,30522
otb_chip_eco2,timed_endpoints,26210
otb_chip_eco2,wire_length_um,2.7791e+06
track_engine,bench_cycles_per_hit,8
track_engine,bench_wake_cycles_max,4
track_engine,cell_area_um2,120794
track_engine,core_area_um2,1.35368e+06
track_engine,die_area_um2,1.37358e+06
track_engine,excepted_endpoints,146
track_engine,exceptions,6
track_engine,hold_slack_ns,0.069046
track_engine,max_delays_ns,4
track_engine,period_ns,8.51
track_engine,power_mw,13.3258
track_engine,setup_slack_ns,0.322231
track_engine,synth_cells,6882
track_engine,timed_endpoints,3489
track_engine,wire_length_um,408975
track_engine_130,bench_cycles_per_hit,8
track_engine_130,bench_wake_cycles_max,4
track_engine_130,cell_area_um2,128953
track_engine_130,core_area_um2,1.35368e+06
track_engine_130,die_area_um2,1.37358e+06
track_engine_130,excepted_endpoints,146
track_engine_130,exceptions,6
track_engine_130,hold_slack_ns,0.086859
track_engine_130,max_delays_ns,4
track_engine_130,period_ns,7.692
track_engine_130,power_mw,14.4029
track_engine_130,setup_slack_ns,0.152336
track_engine_130,synth_cells,7475
track_engine_130,timed_endpoints,3489
track_engine_130,wire_length_um,426229
