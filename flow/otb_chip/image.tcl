source [file dirname [info script]]/views.tcl

read_physical_views
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "5_dpl"}]
read_def $::env(CHIP_BUILD)/$stage.def

# cells and macros without the supply straps over them
save_image -resolution 2.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(CHIP_BUILD)/otb_chip_placed.png
