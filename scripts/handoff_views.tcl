source [file dirname [info script]]/../flow/common/stage.tcl
set top $::env(VIEW_TOP)
set out $::env(VIEW_OUT)

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# A tied strap pin on a partition warns while the graph is built, so the graph is built before
# read_constraints, which takes any warning for a fault.
with_output_to_variable log {
    report_worst_slack -max
}
puts -nonewline $log

# netlists and abstract
if {$::env(VIEW_TASK) eq "layout"} {
    write_verilog $out/$top.v
    write_verilog -include_pwr_gnd $out/${top}_power.v

    if {[info exists ::env(VIEW_ABSTRACT)]} {
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
    }
}

# timing view of one corner
# The constraints come without set_driving_cell, which the model would otherwise count into
# every arc. One corner is loaded, so each view keeps its own clock-to-output.
if {$::env(VIEW_TASK) eq "timing"} {
    set corner $::env(VIEW_CORNER)
    set ::clock_tree_built 1
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $out/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
}
