source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl

read_db $::env(CHIP_BUILD)/5_dpl.odb
read_timing_views
read_constraints $::env(CHIP_SDC_SHIFT)
source $::env(WIRE_RC)
set_routing_layers -signal $signal_layers

# shift mode at the slow corner, with ideal clocks
estimate_parasitics -placement
set report $::env(CHIP_BUILD)/reports/5_dpl_shift.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
