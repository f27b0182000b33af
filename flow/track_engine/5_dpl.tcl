source flow/track_engine/settings.tcl
source flow/common/stage.tcl
set build $::env(TE_BUILD)

read_db $build/4_gpl.odb
read_views
read_constraints $::env(TE_SDC)
check_constrained
read_wire_rc
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS}

report_stage_timing 5_dpl
report_named_paths $build/reports/5_dpl.paths.rpt $named_paths
write_db $build/5_dpl.odb
write_def $build/5_dpl.def
write_verilog $build/5_dpl.v
