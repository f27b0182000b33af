source flow/track_engine/settings.tcl
source flow/common/stage.tcl
source flow/track_engine/backend.tcl
set build $::env(TE_BUILD)
set corners {slow typ fast}

read_db $build/10_fill.odb
read_corner_views $corners
set ::clock_tree_built 1
read_constraints $::env(TE_SDC)
set_propagated_clock [all_clocks]

check_placement
check_macros
check_supplies {VDD VSS}
check_scan_chain $scan_input $scan_output [dict values $scan_twins]

# Extraction drops the router's patches, so the layout is written first.
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog $build/11_final.v

dict for {corner spef} [extract_signoff_corners $build/11_final $corners] {
    read_spef -corner $corner $spef
}
report_corner_timing 11_final $corners
