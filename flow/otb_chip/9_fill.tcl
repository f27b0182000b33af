source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)

read_db $build/8_1_eco.odb

# Plain fill only, because decap cells break Metal1 spacing (M1.b) in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies {VDD VSS IOVDD IOVSS}

write_db $build/9_fill.odb
