source flow/track_engine/settings.tcl
source flow/common/stage.tcl
source flow/track_engine/backend.tcl
set build $::env(TE_BUILD)
set corners {slow typ fast}

read_db $build/6_stitch.odb
read_corner_views $corners
read_constraints $::env(TE_SDC)
read_wire_rc
set_dont_use $dont_use

# clock tree
# Liberty's fanout limit of 8 binds the clock buffers too, so the leaf clusters are kept at 8 sinks.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 160 -max_skew 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing 7_cts_tree $corners

# The port budgets count from the mean clock arrival, so the constraints are read again over the tree.
set ::clock_tree_built 1
read_constraints $::env(TE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength $port_a_clock_offset]} {
    offset_port_clocks $port_a_clock_pins B_CLK {*}$port_a_clock_offset
}

# repair
# Hold keeps 0.1 ns in hand, which the SRAMs' hold checks need at sign-off. Setup keeps 0.3 ns
# against the routes to come, also where hold delays share a path with a bank's read-modify-write.
repair_design
if {[llength $hold_branch_pins]} {
    repair_hold_at_branches cts $hold_branch_pins 0.11 0.3 $hold_branch_cell -placement
}
repair_timing -setup -setup_margin 0.3
if {[llength $hold_branch_pins]} {
    repair_hold_at_branches cts_setup $hold_branch_pins 0.11 0.3 $hold_branch_cell -placement
}
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3

detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_corner_timing 7_cts $corners
write_db $build/7_cts.odb
