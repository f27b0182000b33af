source flow/track_engine/settings.tcl
source flow/common/stage.tcl
source flow/track_engine/backend.tcl
set build $::env(TE_BUILD)
set corners {slow typ fast}

read_db $build/7_cts.odb
read_corner_views $corners
set ::clock_tree_built 1
read_constraints $::env(TE_SDC)
set_propagated_clock [all_clocks]
read_wire_rc
set_dont_use $dont_use

# port diodes
# Each input gets a diode beside its first cell, so that the chip's long wires into the pins
# stay within the antenna rules.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set place [[[lindex [$net getITerms] 0] getInst] getLocation]
    set inst [odb::dbInst_create $block $diode "port_diode_[regsub -all {\W} [$bterm getName] _]"]
    [$inst findITerm A] connect $net
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
detailed_placement
global_connect

# capacity
# Metal2 and Metal3 are kept light because crowding them slows the detailed router most.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/reports/8_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing 8_grt_routes $corners

# repair on the routes
global_route -start_incremental
repair_design
if {[llength $hold_branch_pins]} {
    repair_hold_at_branches grt $hold_branch_pins 0.11 0.1 $hold_branch_cell -global_routing
}
repair_timing -setup -setup_margin 0.1
if {[llength $hold_branch_pins]} {
    repair_hold_at_branches grt_setup $hold_branch_pins 0.11 0.1 $hold_branch_cell -global_routing
}
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/8_grt.antenna.rpt

estimate_parasitics -global_routing
report_corner_timing 8_grt $corners
report_named_paths $build/reports/8_grt.paths.rpt $named_paths

# Detailed routing is started only near timing, since repair on the final wires gains little.
set setup_floor -0.4
set setup_slack [lindex [corner_slacks slow] 0]
if {$setup_slack < $setup_floor} {
    error [format "grt: setup slack at the slow corner is %.3f ns, below %.1f ns" $setup_slack $setup_floor]
}
write_db $build/8_grt.odb
