run,design,verdict,figure,value
final-1.2,track_engine,PASS,cell_area_um2,120793.68
final-1.2,track_engine,PASS,drc_violations,0
final-1.2,track_engine,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.069048
final-1.2,track_engine,PASS,hold_slack_func_slow_1p08V_125C_ns,0.223591
final-1.2,track_engine,PASS,hold_slack_func_typ_1p20V_25C_ns,0.135105
final-1.2,track_engine,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.069046
final-1.2,track_engine,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.22358
final-1.2,track_engine,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.135075
final-1.2,track_engine,PASS,ir_drop_mv,0.7380000000000001
final-1.2,track_engine,PASS,ir_drop_pct,0.061500000000000006
final-1.2,track_engine,PASS,logic_cells,6633
final-1.2,track_engine,PASS,placed_cells,9152
final-1.2,track_engine,PASS,power_mw,14.076600528405894
final-1.2,track_engine,PASS,router_violations,0
final-1.2,track_engine,PASS,setup_slack_func_fast_1p32V_m40C_ns,2.442582
final-1.2,track_engine,PASS,setup_slack_func_slow_1p08V_125C_ns,0.322231
final-1.2,track_engine,PASS,setup_slack_func_typ_1p20V_25C_ns,1.98858
final-1.2,track_engine,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.27064
final-1.2,track_engine,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.161307
final-1.2,track_engine,PASS,setup_slack_shift_typ_1p20V_25C_ns,2.87358
final-1.2,otb_chip,OPEN,cell_area_um2,646962.4224
final-1.2,otb_chip,OPEN,drc_violations,0
final-1.2,otb_chip,OPEN,hold_slack_func_fast_1p32V_m40C_ns,0.076435
final-1.2,otb_chip,OPEN,hold_slack_func_slow_1p08V_125C_ns,0.228489
final-1.2,otb_chip,OPEN,hold_slack_func_typ_1p20V_25C_ns,0.147228
final-1.2,otb_chip,OPEN,hold_slack_shift_fast_1p32V_m40C_ns,0.076397
final-1.2,otb_chip,OPEN,hold_slack_shift_slow_1p08V_125C_ns,0.040836
final-1.2,otb_chip,OPEN,hold_slack_shift_typ_1p20V_25C_ns,0.147196
final-1.2,otb_chip,OPEN,ir_drop_mv,9.735999999999967
final-1.2,otb_chip,OPEN,ir_drop_pct,0.8113333333333306
final-1.2,otb_chip,OPEN,logic_cells,28493
final-1.2,otb_chip,OPEN,placed_cells,39254
final-1.2,otb_chip,OPEN,power_mw,99.9437011449927
final-1.2,otb_chip,OPEN,router_violations,0
final-1.2,otb_chip,OPEN,setup_slack_func_fast_1p32V_m40C_ns,1.951786
final-1.2,otb_chip,OPEN,setup_slack_func_slow_1p08V_125C_ns,0.769009
final-1.2,otb_chip,OPEN,setup_slack_func_typ_1p20V_25C_ns,1.908329
final-1.2,otb_chip,OPEN,setup_slack_shift_fast_1p32V_m40C_ns,7.605315
final-1.2,otb_chip,OPEN,setup_slack_shift_slow_1p08V_125C_ns,3.988827
final-1.2,otb_chip,OPEN,setup_slack_shift_typ_1p20V_25C_ns,6.798685
final-1.2,otb_chip_eco,PASS,cell_area_um2,646962.4224
final-1.2,otb_chip_eco,PASS,drc_violations,0
final-1.2,otb_chip_eco,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.076435
final-1.2,otb_chip_eco,PASS,hold_slack_func_slow_1p08V_125C_ns,0.228489
final-1.2,otb_chip_eco,PASS,hold_slack_func_typ_1p20V_25C_ns,0.147228
final-1.2,otb_chip_eco,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.076397
final-1.2,otb_chip_eco,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.040836
final-1.2,otb_chip_eco,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.147196
final-1.2,otb_chip_eco,PASS,ir_drop_mv,9.735999999999967
final-1.2,otb_chip_eco,PASS,ir_drop_pct,0.8113333333333306
final-1.2,otb_chip_eco,PASS,logic_cells,28515
final-1.2,otb_chip_eco,PASS,placed_cells,39254
final-1.2,otb_chip_eco,PASS,power_mw,99.94435221326883
final-1.2,otb_chip_eco,PASS,router_violations,0
final-1.2,otb_chip_eco,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.951786
final-1.2,otb_chip_eco,PASS,setup_slack_func_slow_1p08V_125C_ns,0.769009
final-1.2,otb_chip_eco,PASS,setup_slack_func_typ_1p20V_25C_ns,1.908329
final-1.2,otb_chip_eco,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.605307
final-1.2,otb_chip_eco,PASS,setup_slack_shift_slow_1p08V_125C_ns,3.956213
final-1.2,otb_chip_eco,PASS,setup_slack_shift_typ_1p20V_25C_ns,6.798672
