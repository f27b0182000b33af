source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)

read_chip_backend 7_grt {slow fast}

detailed_route -output_drc $build/reports/8_drt.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/8_drt.antenna.rpt

write_db $build/8_drt.odb
