run,design,verdict,figure,value
final-1.10,track_engine,PASS,cell_area_um2,120793.68
final-1.10,track_engine,PASS,drc_violations,0
final-1.10,track_engine,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.069048
final-1.10,track_engine,PASS,hold_slack_func_slow_1p08V_125C_ns,0.223591
final-1.10,track_engine,PASS,hold_slack_func_typ_1p20V_25C_ns,0.135105
final-1.10,track_engine,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.069046
final-1.10,track_engine,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.22358
final-1.10,track_engine,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.135075
final-1.10,track_engine,PASS,ir_drop_mv,0.736
final-1.10,track_engine,PASS,ir_drop_pct,0.06133333333333334
final-1.10,track_engine,PASS,logic_cells,6633
final-1.10,track_engine,PASS,placed_cells,9152
final-1.10,track_engine,PASS,power_mw,13.325773779640764
final-1.10,track_engine,PASS,router_violations,0
final-1.10,track_engine,PASS,setup_slack_func_fast_1p32V_m40C_ns,2.442582
final-1.10,track_engine,PASS,setup_slack_func_slow_1p08V_125C_ns,0.322231
final-1.10,track_engine,PASS,setup_slack_func_typ_1p20V_25C_ns,1.98858
final-1.10,track_engine,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.27064
final-1.10,track_engine,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.161307
final-1.10,track_engine,PASS,setup_slack_shift_typ_1p20V_25C_ns,2.87358
final-1.10,otb_chip,PASS,cell_area_um2,695795.184
final-1.10,otb_chip,PASS,drc_violations,0
final-1.10,otb_chip,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.078381
final-1.10,otb_chip,PASS,hold_slack_func_slow_1p08V_125C_ns,0.222177
final-1.10,otb_chip,PASS,hold_slack_func_typ_1p20V_25C_ns,0.130783
final-1.10,otb_chip,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.078408
final-1.10,otb_chip,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.222174
final-1.10,otb_chip,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.130759
final-1.10,otb_chip,PASS,ir_drop_mv,6.812999999999958
final-1.10,otb_chip,PASS,ir_drop_pct,0.5677499999999965
final-1.10,otb_chip,PASS,logic_cells,29400
final-1.10,otb_chip,PASS,placed_cells,41845
final-1.10,otb_chip,PASS,power_mw,81.11876073879776
final-1.10,otb_chip,PASS,router_violations,0
final-1.10,otb_chip,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.843831
final-1.10,otb_chip,PASS,setup_slack_func_slow_1p08V_125C_ns,0.729479
final-1.10,otb_chip,PASS,setup_slack_func_typ_1p20V_25C_ns,1.673738
final-1.10,otb_chip,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.867976
final-1.10,otb_chip,PASS,setup_slack_shift_slow_1p08V_125C_ns,3.743761
final-1.10,otb_chip,PASS,setup_slack_shift_typ_1p20V_25C_ns,7.31566
