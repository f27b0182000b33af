source flow/common/stage.tcl
set build $::env(TE_BUILD)
set corner $::env(CORNER)

read_db $build/11_final.odb
read_views $corner
set ::clock_tree_built 1
read_constraints $::env(TE_SDC)
set_propagated_clock [all_clocks]

read_spef $build/11_final_$corner.spef

write_timing_model -library_name track_engine_$corner $build/11_final_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/11_final.lef
}
