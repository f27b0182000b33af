run,design,verdict,figure,value
final-1.1,track_engine,PASS,cell_area_um2,117591.264
final-1.1,track_engine,PASS,drc_violations,0
final-1.1,track_engine,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.07045
final-1.1,track_engine,PASS,hold_slack_func_slow_1p08V_125C_ns,0.225705
final-1.1,track_engine,PASS,hold_slack_func_typ_1p20V_25C_ns,0.146027
final-1.1,track_engine,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.070437
final-1.1,track_engine,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.225695
final-1.1,track_engine,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.145999
final-1.1,track_engine,PASS,ir_drop_mv,0.5760000000000001
final-1.1,track_engine,PASS,ir_drop_pct,0.048
final-1.1,track_engine,PASS,logic_cells,6633
final-1.1,track_engine,PASS,placed_cells,8916
final-1.1,track_engine,PASS,power_mw,14.08626890609678
final-1.1,track_engine,PASS,router_violations,0
final-1.1,track_engine,PASS,setup_slack_func_fast_1p32V_m40C_ns,2.417917
final-1.1,track_engine,PASS,setup_slack_func_slow_1p08V_125C_ns,0.357161
final-1.1,track_engine,PASS,setup_slack_func_typ_1p20V_25C_ns,1.941457
final-1.1,track_engine,PASS,setup_slack_shift_fast_1p32V_m40C_ns,3.286864
final-1.1,track_engine,PASS,setup_slack_shift_slow_1p08V_125C_ns,2.22453
final-1.1,track_engine,PASS,setup_slack_shift_typ_1p20V_25C_ns,2.907527
final-1.1,otb_chip,OPEN,cell_area_um2,633784.4352
final-1.1,otb_chip,OPEN,drc_violations,0
final-1.1,otb_chip,OPEN,hold_slack_func_fast_1p32V_m40C_ns,0.083588
final-1.1,otb_chip,OPEN,hold_slack_func_slow_1p08V_125C_ns,0.22915
final-1.1,otb_chip,OPEN,hold_slack_func_typ_1p20V_25C_ns,0.138559
final-1.1,otb_chip,OPEN,hold_slack_shift_fast_1p32V_m40C_ns,0.08356
final-1.1,otb_chip,OPEN,hold_slack_shift_slow_1p08V_125C_ns,0.107556
final-1.1,otb_chip,OPEN,hold_slack_shift_typ_1p20V_25C_ns,0.138534
final-1.1,otb_chip,OPEN,ir_drop_mv,8.831999999999951
final-1.1,otb_chip,OPEN,ir_drop_pct,0.735999999999996
final-1.1,otb_chip,OPEN,logic_cells,28357
final-1.1,otb_chip,OPEN,placed_cells,38897
final-1.1,otb_chip,OPEN,power_mw,96.3640233019436
final-1.1,otb_chip,OPEN,router_violations,0
final-1.1,otb_chip,OPEN,setup_slack_func_fast_1p32V_m40C_ns,1.973996
final-1.1,otb_chip,OPEN,setup_slack_func_slow_1p08V_125C_ns,0.492721
final-1.1,otb_chip,OPEN,setup_slack_func_typ_1p20V_25C_ns,1.922805
final-1.1,otb_chip,OPEN,setup_slack_shift_fast_1p32V_m40C_ns,7.666762
final-1.1,otb_chip,OPEN,setup_slack_shift_slow_1p08V_125C_ns,4.746092
final-1.1,otb_chip,OPEN,setup_slack_shift_typ_1p20V_25C_ns,6.898941
final-1.1,otb_chip_eco,PASS,cell_area_um2,633882.4128
final-1.1,otb_chip_eco,PASS,drc_violations,0
final-1.1,otb_chip_eco,PASS,hold_slack_func_fast_1p32V_m40C_ns,0.083588
final-1.1,otb_chip_eco,PASS,hold_slack_func_slow_1p08V_125C_ns,0.22915
final-1.1,otb_chip_eco,PASS,hold_slack_func_typ_1p20V_25C_ns,0.138559
final-1.1,otb_chip_eco,PASS,hold_slack_shift_fast_1p32V_m40C_ns,0.08356
final-1.1,otb_chip_eco,PASS,hold_slack_shift_slow_1p08V_125C_ns,0.107556
final-1.1,otb_chip_eco,PASS,hold_slack_shift_typ_1p20V_25C_ns,0.138534
final-1.1,otb_chip_eco,PASS,ir_drop_mv,8.831999999999951
final-1.1,otb_chip_eco,PASS,ir_drop_pct,0.735999999999996
final-1.1,otb_chip_eco,PASS,logic_cells,28478
final-1.1,otb_chip_eco,PASS,placed_cells,38903
final-1.1,otb_chip_eco,PASS,power_mw,96.3640816130218
final-1.1,otb_chip_eco,PASS,router_violations,0
final-1.1,otb_chip_eco,PASS,setup_slack_func_fast_1p32V_m40C_ns,1.973996
final-1.1,otb_chip_eco,PASS,setup_slack_func_slow_1p08V_125C_ns,0.492721
final-1.1,otb_chip_eco,PASS,setup_slack_func_typ_1p20V_25C_ns,1.922805
final-1.1,otb_chip_eco,PASS,setup_slack_shift_fast_1p32V_m40C_ns,7.666777
final-1.1,otb_chip_eco,PASS,setup_slack_shift_slow_1p08V_125C_ns,4.745996
final-1.1,otb_chip_eco,PASS,setup_slack_shift_typ_1p20V_25C_ns,6.898966
