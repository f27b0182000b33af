source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)
set corners {slow typ fast}

read_chip_backend 9_fill $corners

check_placement
check_macros
check_supplies {VDD VSS IOVDD IOVSS}

# Extraction drops the router's patches, so the layout is written first.
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog $build/10_final.v

dict for {corner spef} [extract_signoff_corners $build/10_final $corners] {
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner $spef
    }
}
report_chip_timing 10_final [scenes $corners]

