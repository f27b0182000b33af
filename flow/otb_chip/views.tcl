source [file dirname [info script]]/../common/stage.tcl

proc read_timing_views {} {
    foreach lib [concat $::env(LIBS_SLOW) $::env(IO_LIB_SLOW)] {
        read_liberty $lib
    }

    # Without the partition's timing view the partitions stay black boxes, and only the chip's
    # own paths are timed.
    if {[file exists $::env(TE_LIB_SLOW)]} {
        read_liberty $::env(TE_LIB_SLOW)
    } else {
        puts "note: $::env(TE_LIB_SLOW) is missing, so the partitions are timed as black boxes"
    }
}

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(IO_LEF)
    read_lef $::env(BONDPAD_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_lef $::env(TE_LEF)
}

proc read_stage {name} {
    read_db $::env(CHIP_BUILD)/$name.odb
    read_timing_views
    read_constraints $::env(CHIP_SDC)
    source $::env(WIRE_RC)
}

proc write_stage {name} {
    write_db $::env(CHIP_BUILD)/$name.odb
    write_def $::env(CHIP_BUILD)/$name.def
}

proc pad_of_port {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no pad on $port"
}
