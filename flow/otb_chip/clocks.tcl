source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)
set stage $::env(CLOCK_STAGE)

# func mode at the slow corner alone, as the clock figures are defined
read_db $build/$stage.odb
read_timing_views
build_timing_graph
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
source $::env(WIRE_RC)
if {[file exists $build/${stage}_slow.spef]} {
    read_spef $build/${stage}_slow.spef
} else {
    estimate_parasitics -placement
}

set partitions [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "track_engine"} continue
    $inst getName
}]]
report_clock_figures $stage $partitions [partition_latency [lindex $partitions 0]]
