run,design,verdict,figure,value
final-1.12,track_engine_130,PASS,cell_area_um2,128953.0368
final-1.12,track_engine_130,PASS,drc_violations,0
final-1.12,track_engine_130,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.086859
final-1.12,track_engine_130,PASS,hold_slack_func_slow_1p08V_125C_ns,0.227962
final-1.12,track_engine_130,PASS,hold_slack_func_typ_1p20V_25C_ns,0.142489
final-1.12,track_engine_130,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.086886
final-1.12,track_engine_130,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.227942
final-1.12,track_engine_130,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.142452
final-1.12,track_engine_130,PASS,ir_drop_mv,0.847
final-1.12,track_engine_130,PASS,ir_drop_pct,0.07058333333333333
final-1.12,track_engine_130,PASS,logic_cells,7211
final-1.12,track_engine_130,PASS,placed_cells,9832
final-1.12,track_engine_130,PASS,power_mw,14.402911512364135
final-1.12,track_engine_130,PASS,router_violations,0
final-1.12,track_engine_130,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.824647
final-1.12,track_engine_130,PASS,setup_slack_func_slow_1p08V_125C_ns,0.152336
final-1.12,track_engine_130,PASS,setup_slack_func_typ_1p20V_25C_ns,1.481492
final-1.12,track_engine_130,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.412548
final-1.12,track_engine_130,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.545185
final-1.12,track_engine_130,PASS,setup_slack_shift_typ_1p20V_25C_ns,3.101452
final-1.12,otb_chip_130,PASS,cell_area_um2,689490.144
final-1.12,otb_chip_130,PASS,drc_violations,0
final-1.12,otb_chip_130,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.079261
final-1.12,otb_chip_130,PASS,hold_slack_func_slow_1p08V_125C_ns,0.240088
final-1.12,otb_chip_130,PASS,hold_slack_func_typ_1p20V_25C_ns,0.140228
final-1.12,otb_chip_130,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.079247
final-1.12,otb_chip_130,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.089572
final-1.12,otb_chip_130,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.140212
final-1.12,otb_chip_130,PASS,ir_drop_mv,7.382
final-1.12,otb_chip_130,PASS,ir_drop_pct,0.6151666666666666
final-1.12,otb_chip_130,PASS,logic_cells,30156
final-1.12,otb_chip_130,PASS,placed_cells,41151
final-1.12,otb_chip_130,PASS,power_mw,87.86334924506278
final-1.12,otb_chip_130,PASS,router_violations,0
final-1.12,otb_chip_130,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.436264
final-1.12,otb_chip_130,PASS,setup_slack_func_slow_1p08V_125C_ns,0.136743
final-1.12,otb_chip_130,PASS,setup_slack_func_typ_1p20V_25C_ns,1.480968
final-1.12,otb_chip_130,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.667929
final-1.12,otb_chip_130,PASS,setup_slack_shift_slow_1p08V_125C_ns,3.581551
final-1.12,otb_chip_130,PASS,setup_slack_shift_typ_1p20V_25C_ns,7.031145
