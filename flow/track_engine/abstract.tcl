source flow/common/stage.tcl
set build $::env(TE_BUILD)
set corner $::env(CORNER)

read_db $build/5_dpl.odb
read_views $corner
read_constraints $::env(TE_SDC)
read_wire_rc
estimate_parasitics -placement

write_timing_model -library_name track_engine_$corner $build/track_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/track_engine.lef
}
