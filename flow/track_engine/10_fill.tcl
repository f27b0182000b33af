source flow/track_engine/settings.tcl
source flow/common/stage.tcl
set build $::env(TE_BUILD)

read_db $build/9_1_eco.odb

# Plain fill only, because decap cells break Metal1 spacing (M1.b) in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

write_db $build/10_fill.odb
