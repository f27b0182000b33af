run,design,verdict,figure,value
final-1.7,track_engine,PASS,cell_area_um2,120793.68
final-1.7,track_engine,PASS,drc_violations,0
final-1.7,track_engine,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.069048
final-1.7,track_engine,PASS,hold_slack_func_slow_1p08V_125C_ns,0.223591
final-1.7,track_engine,PASS,hold_slack_func_typ_1p20V_25C_ns,0.135105
final-1.7,track_engine,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.069046
final-1.7,track_engine,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.22358
final-1.7,track_engine,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.135075
final-1.7,track_engine,PASS,ir_drop_mv,0.736
final-1.7,track_engine,PASS,ir_drop_pct,0.06133333333333334
final-1.7,track_engine,PASS,logic_cells,6633
final-1.7,track_engine,PASS,placed_cells,9152
final-1.7,track_engine,PASS,power_mw,13.326546985339885
final-1.7,track_engine,PASS,router_violations,0
final-1.7,track_engine,PASS,setup_slack_func_fast_1p32V_m40C_ns,2.442582
final-1.7,track_engine,PASS,setup_slack_func_slow_1p08V_125C_ns,0.322231
final-1.7,track_engine,PASS,setup_slack_func_typ_1p20V_25C_ns,1.98858
final-1.7,track_engine,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.27064
final-1.7,track_engine,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.161307
final-1.7,track_engine,PASS,setup_slack_shift_typ_1p20V_25C_ns,2.87358
final-1.7,otb_chip,OPEN,cell_area_um2,671698.1376
final-1.7,otb_chip,OPEN,drc_violations,0
final-1.7,otb_chip,OPEN,hold_slack_func_fast_1p32V_m40C_ns,0.07795
final-1.7,otb_chip,OPEN,hold_slack_func_slow_1p08V_125C_ns,0.231569
final-1.7,otb_chip,OPEN,hold_slack_func_typ_1p20V_25C_ns,0.137631
final-1.7,otb_chip,OPEN,hold_slack_shift_fast_1p32V_m40C_ns,0.077954
final-1.7,otb_chip,OPEN,hold_slack_shift_slow_1p08V_125C_ns,0.024304
final-1.7,otb_chip,OPEN,hold_slack_shift_typ_1p20V_25C_ns,0.137604
final-1.7,otb_chip,OPEN,ir_drop_mv,6.545999999999941
final-1.7,otb_chip,OPEN,ir_drop_pct,0.5454999999999951
final-1.7,otb_chip,OPEN,logic_cells,28457
final-1.7,otb_chip,OPEN,placed_cells,40301
final-1.7,otb_chip,OPEN,power_mw,79.514411606749
final-1.7,otb_chip,OPEN,router_violations,0
final-1.7,otb_chip,OPEN,setup_slack_func_fast_1p32V_m40C_ns,1.826372
final-1.7,otb_chip,OPEN,setup_slack_func_slow_1p08V_125C_ns,0.686821
final-1.7,otb_chip,OPEN,setup_slack_func_typ_1p20V_25C_ns,1.697929
final-1.7,otb_chip,OPEN,setup_slack_shift_fast_1p32V_m40C_ns,7.20038
final-1.7,otb_chip,OPEN,setup_slack_shift_slow_1p08V_125C_ns,3.528569
final-1.7,otb_chip,OPEN,setup_slack_shift_typ_1p20V_25C_ns,6.228104
final-1.7,otb_chip_eco,PASS,cell_area_um2,671698.1376
final-1.7,otb_chip_eco,PASS,drc_violations,0
final-1.7,otb_chip_eco,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.07795
final-1.7,otb_chip_eco,PASS,hold_slack_func_slow_1p08V_125C_ns,0.231569
final-1.7,otb_chip_eco,PASS,hold_slack_func_typ_1p20V_25C_ns,0.137631
final-1.7,otb_chip_eco,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.077954
final-1.7,otb_chip_eco,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.024304
final-1.7,otb_chip_eco,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.137604
final-1.7,otb_chip_eco,PASS,ir_drop_mv,6.545999999999941
final-1.7,otb_chip_eco,PASS,ir_drop_pct,0.5454999999999951
final-1.7,otb_chip_eco,PASS,logic_cells,28463
final-1.7,otb_chip_eco,PASS,placed_cells,40301
final-1.7,otb_chip_eco,PASS,power_mw,79.51513880862481
final-1.7,otb_chip_eco,PASS,router_violations,0
final-1.7,otb_chip_eco,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.826372
final-1.7,otb_chip_eco,PASS,setup_slack_func_slow_1p08V_125C_ns,0.686821
final-1.7,otb_chip_eco,PASS,setup_slack_func_typ_1p20V_25C_ns,1.697929
final-1.7,otb_chip_eco,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.20024
final-1.7,otb_chip_eco,PASS,setup_slack_shift_slow_1p08V_125C_ns,3.526555
final-1.7,otb_chip_eco,PASS,setup_slack_shift_typ_1p20V_25C_ns,6.227874
