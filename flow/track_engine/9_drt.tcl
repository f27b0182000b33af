source flow/track_engine/settings.tcl
source flow/common/stage.tcl
source flow/track_engine/backend.tcl
set build $::env(TE_BUILD)

read_db $build/8_grt.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints $::env(TE_SDC)
set_propagated_clock [all_clocks]
read_wire_rc

detailed_route -output_drc $build/reports/9_drt.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/9_drt.antenna.rpt

write_db $build/9_drt.odb
