# Worst setup and hold of a routed level in every mode and corner, extracted as sign-off extracts it,
# with or without its metal fill. The fill squares are drawn as special wires of VSS, so that
# extraction sees them as grounded neighbours. Real fill floats, which couples less, so the figures
# with fill are an upper bound on its effect.
set level $::env(FILL_LEVEL)
set out $::env(FILL_OUT)
set shapes [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : ""}]
set corners {slow typ fast}
file mkdir $out
file delete $out/summary.txt $out/edge.txt

if {$level eq "track_engine"} {
    source flow/common/stage.tcl
    source flow/track_engine/backend.tcl
    read_db $::env(TE_BUILD)/11_final.odb
    read_corner_views $corners
    set ::clock_tree_built 1
    read_constraints $::env(TE_SDC)
    set_propagated_clock [all_clocks]
    set stage 11_final
    set scenes $corners
} elseif {$level eq "otb_chip"} {
    source flow/otb_chip/views.tcl
    source flow/otb_chip/backend.tcl
    read_chip_backend 10_final $corners
    set stage 10_final
    set scenes [scenes $corners]
} else {
    error "fill: no level $level"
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
            if {$layers($name) eq "NULL"} {
                error "fill: no layer $name in the technology"
            }
        }
        odb::dbSBox_create $swire $layers($name) $x0 $y0 $x1 $y1 FILLWIRE
        incr count
    }
    close $listing
    if {$count == 0} {
        error "fill: no squares in $shapes"
    }
    puts "fill: $count squares added to VSS"
}

# Extraction drops the router's patches, so the copy for the partition's views is written first.
if {[info exists ::env(FILL_WRITE_DB)]} {
    write_db $::env(FILL_WRITE_DB)
}

dict for {corner spef} [extract_signoff_corners $out/$stage $corners] {
    if {$level eq "track_engine"} {
        read_spef -corner $corner $spef
    } else {
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $spef
        }
    }
}

proc worst_path {scene side args} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        error "fill: no $side path in $scene $args"
    }
    return $path
}

proc worst_lines {scenes args} {
    set lines {}
    foreach scene $scenes {
        foreach {side label} {max setup min hold} {
            set path [worst_path $scene $side {*}$args]
            lappend lines [format "%-11s %-5s %8.3f %s -> %s" $scene $label [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $lines
}

set lines [worst_lines $scenes]

# worst paths across the partition edge, where the partition's views show the partition's own fill
if {$level eq "otb_chip"} {
    set edge [open $out/edge.txt w]
    puts $edge [join [worst_lines $scenes -through [get_pins -of_objects [get_cells -filter "ref_name == track_engine"]]] \n]
    close $edge
}

with_output_to_variable paths {
    foreach scene $scenes {
        foreach side {max min} {
            set path [worst_path $scene $side]
            report_checks -path_delay $side -scenes $scene -to [get_property $path endpoint] -fields {cap slew} -digits 3
        }
    }
}
set report [open $out/paths.rpt w]
puts $report $paths
close $report

# the summary comes last, so that a run cut short leaves none
set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
