run,design,verdict,figure,value
final-1.8,track_engine,PASS,cell_area_um2,120793.68
final-1.8,track_engine,PASS,drc_violations,0
final-1.8,track_engine,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.069048
final-1.8,track_engine,PASS,hold_slack_func_slow_1p08V_125C_ns,0.223591
final-1.8,track_engine,PASS,hold_slack_func_typ_1p20V_25C_ns,0.135105
final-1.8,track_engine,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.069046
final-1.8,track_engine,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.22358
final-1.8,track_engine,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.135075
final-1.8,track_engine,PASS,ir_drop_mv,0.736
final-1.8,track_engine,PASS,ir_drop_pct,0.06133333333333334
final-1.8,track_engine,PASS,logic_cells,6633
final-1.8,track_engine,PASS,placed_cells,9152
final-1.8,track_engine,PASS,power_mw,13.327147611263094
final-1.8,track_engine,PASS,router_violations,0
final-1.8,track_engine,PASS,setup_slack_func_fast_1p32V_m40C_ns,2.442582
final-1.8,track_engine,PASS,setup_slack_func_slow_1p08V_125C_ns,0.322231
final-1.8,track_engine,PASS,setup_slack_func_typ_1p20V_25C_ns,1.98858
final-1.8,track_engine,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.27064
final-1.8,track_engine,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.161307
final-1.8,track_engine,PASS,setup_slack_shift_typ_1p20V_25C_ns,2.87358
final-1.8,otb_chip,PASS,cell_area_um2,688479.5232
final-1.8,otb_chip,PASS,drc_violations,0
final-1.8,otb_chip,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.075986
final-1.8,otb_chip,PASS,hold_slack_func_slow_1p08V_125C_ns,0.202895
final-1.8,otb_chip,PASS,hold_slack_func_typ_1p20V_25C_ns,0.127052
final-1.8,otb_chip,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.075984
final-1.8,otb_chip,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.09013
final-1.8,otb_chip,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.127029
final-1.8,otb_chip,PASS,ir_drop_mv,6.772
final-1.8,otb_chip,PASS,ir_drop_pct,0.5643333333333334
final-1.8,otb_chip,PASS,logic_cells,29313
final-1.8,otb_chip,PASS,placed_cells,40816
final-1.8,otb_chip,PASS,power_mw,80.77260961111233
final-1.8,otb_chip,PASS,router_violations,0
final-1.8,otb_chip,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.605521
final-1.8,otb_chip,PASS,setup_slack_func_slow_1p08V_125C_ns,0.599112
final-1.8,otb_chip,PASS,setup_slack_func_typ_1p20V_25C_ns,1.230836
final-1.8,otb_chip,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.866569
final-1.8,otb_chip,PASS,setup_slack_shift_slow_1p08V_125C_ns,3.466425
final-1.8,otb_chip,PASS,setup_slack_shift_typ_1p20V_25C_ns,7.301826
