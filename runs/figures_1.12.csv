run,design,verdict,figure,value
final-1.12,track_engine,PASS,cell_area_um2,120793.68
final-1.12,track_engine,PASS,drc_violations,0
final-1.12,track_engine,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.069048
final-1.12,track_engine,PASS,hold_slack_func_slow_1p08V_125C_ns,0.223591
final-1.12,track_engine,PASS,hold_slack_func_typ_1p20V_25C_ns,0.135105
final-1.12,track_engine,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.069046
final-1.12,track_engine,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.22358
final-1.12,track_engine,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.135075
final-1.12,track_engine,PASS,ir_drop_mv,0.736
final-1.12,track_engine,PASS,ir_drop_pct,0.06133333333333334
final-1.12,track_engine,PASS,logic_cells,6633
final-1.12,track_engine,PASS,placed_cells,9152
final-1.12,track_engine,PASS,power_mw,13.325773779640764
final-1.12,track_engine,PASS,router_violations,0
final-1.12,track_engine,PASS,setup_slack_func_fast_1p32V_m40C_ns,2.442582
final-1.12,track_engine,PASS,setup_slack_func_slow_1p08V_125C_ns,0.322231
final-1.12,track_engine,PASS,setup_slack_func_typ_1p20V_25C_ns,1.98858
final-1.12,track_engine,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.27064
final-1.12,track_engine,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.161307
final-1.12,track_engine,PASS,setup_slack_shift_typ_1p20V_25C_ns,2.87358
final-1.12,otb_chip,PASS,cell_area_um2,693269.5392
final-1.12,otb_chip,PASS,drc_violations,0
final-1.12,otb_chip,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.090799
final-1.12,otb_chip,PASS,hold_slack_func_slow_1p08V_125C_ns,0.214981
final-1.12,otb_chip,PASS,hold_slack_func_typ_1p20V_25C_ns,0.135954
final-1.12,otb_chip,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.090824
final-1.12,otb_chip,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.092935
final-1.12,otb_chip,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.135932
final-1.12,otb_chip,PASS,ir_drop_mv,6.801000000000057
final-1.12,otb_chip,PASS,ir_drop_pct,0.5667500000000047
final-1.12,otb_chip,PASS,logic_cells,29679
final-1.12,otb_chip,PASS,placed_cells,41759
final-1.12,otb_chip,PASS,power_mw,81.01278721257613
final-1.12,otb_chip,PASS,router_violations,0
final-1.12,otb_chip,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.732786
final-1.12,otb_chip,PASS,setup_slack_func_slow_1p08V_125C_ns,0.523451
final-1.12,otb_chip,PASS,setup_slack_func_typ_1p20V_25C_ns,1.512328
final-1.12,otb_chip,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.651757
final-1.12,otb_chip,PASS,setup_slack_shift_slow_1p08V_125C_ns,3.960409
final-1.12,otb_chip,PASS,setup_slack_shift_typ_1p20V_25C_ns,6.939302
