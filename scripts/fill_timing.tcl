# Worst setup and hold of a routed level, extracted with or without its metal fill. The fill squares
# are drawn as special wires of VSS, so that extraction sees them as grounded neighbours. Real fill
# floats, which couples less, so the figures with fill are an upper bound on its effect.
set level $::env(FILL_LEVEL)
set out $::env(FILL_OUT)
set shapes [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : ""}]
file mkdir $out

if {$level eq "track_engine"} {
    source flow/common/stage.tcl
    read_db $::env(TE_BUILD)/11_final.odb
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
    set ::clock_tree_built 1
    read_constraints $::env(TE_SDC)
    set_propagated_clock [all_clocks]
    set scenes {slow fast}
} else {
    source flow/otb_chip/views.tcl
    source flow/otb_chip/backend.tcl
    read_chip_backend 10_final {slow fast}
    set scenes {func_slow func_fast shift_slow shift_fast}
}

# fill as ground wires
if {$shapes ne ""} {
    set block [ord::get_db_block]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set count 0
    set listing [open $shapes]
    while {[gets $listing line] >= 0} {
        lassign $line name x0 y0 x1 y1
        if {![info exists layers($name)]} {
            set layers($name) [[ord::get_db_tech] findLayer $name]
        }
        odb::dbSBox_create $swire $layers($name) $x0 $y0 $x1 $y1 FILLWIRE
        incr count
    }
    close $listing
    if {$count == 0} {
        error "fill: no squares in $shapes"
    }
    puts "fill: $count squares added to VSS"
    if {[info exists ::env(FILL_WRITE_DB)]} {
        write_db $::env(FILL_WRITE_DB)
    }
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$level.spef
read_spef $out/$level.spef

proc worst_path {scene side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    format "%8.3f %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set summary [open $out/summary.txt w]
foreach scene $scenes {
    puts $summary [format "%-11s setup %s" $scene [worst_path $scene max]]
    puts $summary [format "%-11s hold  %s" $scene [worst_path $scene min]]
}
close $summary
puts [read [open $out/summary.txt]]

with_output_to_variable paths {
    foreach scene $scenes {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
            report_checks -path_delay $side -scenes $scene -to [get_property $path endpoint] -fields {cap slew} -digits 3
        }
    }
}
set report [open $out/paths.rpt w]
puts $report $paths
close $report
