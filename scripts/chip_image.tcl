foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF)] $::env(SRAM_LEFS) [list $::env(TE_LEF)]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# pads, macros, cells and signal wires without the supply straps or fill
save_image -resolution 2.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
