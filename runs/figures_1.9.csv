run,design,verdict,figure,value
final-1.9,track_engine,PASS,cell_area_um2,120793.68
final-1.9,track_engine,PASS,drc_violations,0
final-1.9,track_engine,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.069048
final-1.9,track_engine,PASS,hold_slack_func_slow_1p08V_125C_ns,0.223591
final-1.9,track_engine,PASS,hold_slack_func_typ_1p20V_25C_ns,0.135105
final-1.9,track_engine,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.069046
final-1.9,track_engine,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.22358
final-1.9,track_engine,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.135075
final-1.9,track_engine,PASS,ir_drop_mv,0.736
final-1.9,track_engine,PASS,ir_drop_pct,0.06133333333333334
final-1.9,track_engine,PASS,logic_cells,6633
final-1.9,track_engine,PASS,placed_cells,9152
final-1.9,track_engine,PASS,power_mw,13.327147611263094
final-1.9,track_engine,PASS,router_violations,0
final-1.9,track_engine,PASS,setup_slack_func_fast_1p32V_m40C_ns,2.442582
final-1.9,track_engine,PASS,setup_slack_func_slow_1p08V_125C_ns,0.322231
final-1.9,track_engine,PASS,setup_slack_func_typ_1p20V_25C_ns,1.98858
final-1.9,track_engine,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.27064
final-1.9,track_engine,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.161307
final-1.9,track_engine,PASS,setup_slack_shift_typ_1p20V_25C_ns,2.87358
final-1.9,otb_chip,PASS,cell_area_um2,687717.4752
final-1.9,otb_chip,PASS,drc_violations,0
final-1.9,otb_chip,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.081773
final-1.9,otb_chip,PASS,hold_slack_func_slow_1p08V_125C_ns,0.221632
final-1.9,otb_chip,PASS,hold_slack_func_typ_1p20V_25C_ns,0.132744
final-1.9,otb_chip,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.0818
final-1.9,otb_chip,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.173038
final-1.9,otb_chip,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.132724
final-1.9,otb_chip,PASS,ir_drop_mv,6.864999999999899
final-1.9,otb_chip,PASS,ir_drop_pct,0.572083333333325
final-1.9,otb_chip,PASS,logic_cells,29400
final-1.9,otb_chip,PASS,placed_cells,41130
final-1.9,otb_chip,PASS,power_mw,81.22419122203591
final-1.9,otb_chip,PASS,router_violations,0
final-1.9,otb_chip,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.821286
final-1.9,otb_chip,PASS,setup_slack_func_slow_1p08V_125C_ns,0.790525
final-1.9,otb_chip,PASS,setup_slack_func_typ_1p20V_25C_ns,1.666882
final-1.9,otb_chip,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.747128
final-1.9,otb_chip,PASS,setup_slack_shift_slow_1p08V_125C_ns,4.43594
final-1.9,otb_chip,PASS,setup_slack_shift_typ_1p20V_25C_ns,7.17549
