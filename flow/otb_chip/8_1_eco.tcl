source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)
set scratch $::env(CHIP_BACKEND_SCRATCH)
set corners {slow typ fast}
file mkdir $scratch

read_chip_backend 8_drt $corners
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# extraction at the sign-off corners
proc extract_corners {name} {
    global scratch corners
    dict for {corner spef} [extract_signoff_corners $scratch/$name $corners] {
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $spef
        }
    }
}

proc slack_table {} {
    global corners
    set table {}
    foreach scene [scenes $corners] {
        dict set table $scene [scene_slacks $scene]
    }
    return $table
}

extract_corners 8_1_eco_before
set before [slack_table]
report_chip_timing 8_1_eco_before [scenes $corners]

# layout before the repair
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set masters {}
set status {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}
set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set shapes [$net getName] [net_shape $net]
}

# repair on the extracted wires
# Hold is repaired first and keeps 0.02 ns in hand, because this extraction reads about 15%
# more capacitance on routed nets than sign-off's, which put the worst hold ends up to
# 0.01 ns away from sign-off's in either direction.
# Cells are neither moved nor placed again by the repair, so that the unchanged layout stays.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
if {$tester_hold_margin > 0} {
    set tester_ends {}
    foreach path [find_timing_paths -from [get_ports $tester_hold_ports] -path_delay min -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $tester_hold_margin] {
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $end] >= 0} {
            lappend tester_ends $end
        }
    }
    repair_hold_at_branches tester [lsort -unique $tester_ends] $tester_hold_margin 0.0 $hold_branch_cell ""
}
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -skip_placing_again
# Setup keeps 0.3 ns in hand, because the fill, which no extraction of the flow sees, takes up
# to 0.1 ns from a core_clk path and 0.23 ns from a shift-mode output.
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_buffer_removal
repair_design

# legalizing new and resized cells alone
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [llength [lmap name [dict keys $masters] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
}]]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A locked cell can still shift by a site beside a cell that grew. Its nets are routed again below,
# since their pins moved, so a few are allowed and named.
set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [lindex [dict get $status [$inst getName]] 1]} {
        incr moved
        puts "eco: [$inst getName] moved from [lindex [dict get $status [$inst getName]] 1] to [$inst getLocation]"
    }
}
if {$moved > $eco_moved_cells_allowed} {
    error "eco: $moved unchanged cells moved in legalization"
}

# incremental routing of the nets whose pins changed or moved
set rerouted 0
set created 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $shapes $name]} {
        incr created
        continue
    }
    if {[dict get $shapes $name] eq [net_shape $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $build/reports/8_1_eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/8_1_eco.antenna.rpt

write_db $build/8_1_eco.odb

extract_corners 8_1_eco_after
set after [slack_table]

# second hold round on the routed wires
# Routing the changed nets can speed up a sibling branch of a net: a scan path into the hit FIFO
# went from +0.082 ns before the repair to -0.040 ns after it (shift mode, fast corner, r18-5).
# Hold is repaired once more where the routed layout misses it, and only the nets whose pins
# changed are routed again.
set hold_worst 0.0
foreach scene [scenes $corners] {
    set hold_worst [expr {min($hold_worst, [lindex [dict get $after $scene] 2])}]
}
if {$hold_worst < 0.0} {
    set round_masters {}
    set round_status {}
    foreach inst [$block getInsts] {
        dict set round_masters [$inst getName] [[$inst getMaster] getName]
        dict set round_status [$inst getName] [$inst getLocation]
    }
    set round_shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set round_shapes [$net getName] [net_shape $net]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -skip_placing_again
    set round_locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $round_masters $name]} {
            lappend added $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend round_locked $inst
        }
    }
    detailed_placement
    foreach inst $round_locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $round_locked {
        if {[$inst getLocation] ne [dict get $round_status [$inst getName]]} {
            incr moved
            puts "eco: [$inst getName] moved from [dict get $round_status [$inst getName]] to [$inst getLocation] (second round)"
        }
    }
    if {$moved > $eco_moved_cells_allowed} {
        error "eco: $moved unchanged cells moved in legalization"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $round_shapes $name]} {
            incr created
            continue
        }
        if {[dict get $round_shapes $name] eq [net_shape $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/8_1_eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    check_antennas -report_file $build/reports/8_1_eco.antenna.rpt
    write_db $build/8_1_eco.odb
    puts [format "eco: second hold round from %.3f ns" $hold_worst]
    extract_corners 8_1_eco_after
    set after [slack_table]
}
report_chip_timing 8_1_eco_after [scenes $corners]

set lines [list "eco: [llength $added] cells added, [llength $resized] resized, $removed removed, $moved moved, $rerouted nets rerouted, $created nets new"]
lappend lines [format "eco: %-11s %9s %9s %9s %9s" scene setup_before setup_after hold_before hold_after]
foreach scene [scenes $corners] {
    lassign [dict get $before $scene] setup_old - hold_old -
    lassign [dict get $after $scene] setup_new - hold_new -
    lappend lines [format "eco: %-11s %9.3f %9.3f %9.3f %9.3f" $scene $setup_old $setup_new $hold_old $hold_new]
}
set report [open $build/reports/8_1_eco.rpt w]
puts $report [join $lines \n]
puts $report "added: $added"
puts $report "resized: $resized"
close $report
puts [join $lines \n]
