source flow/track_engine/settings.tcl
source flow/common/stage.tcl
source flow/track_engine/backend.tcl
set build $::env(TE_BUILD)
set scratch $::env(TE_BACKEND_SCRATCH)
set corners {slow typ fast}
file mkdir $scratch

read_db $build/9_drt.odb
read_corner_views $corners
set ::clock_tree_built 1
read_constraints $::env(TE_SDC)
set_propagated_clock [all_clocks]
read_wire_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# extraction at the sign-off corners
proc extract_corners {name} {
    global scratch corners
    dict for {corner spef} [extract_signoff_corners $scratch/$name $corners] {
        read_spef -corner $corner $spef
    }
}

proc slack_table {} {
    global corners
    set table {}
    foreach corner $corners {
        dict set table $corner [corner_slacks $corner]
    }
    return $table
}

extract_corners 9_1_eco_before
set before [slack_table]
report_corner_timing 9_1_eco_before $corners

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
# Hold keeps 0.02 ns in hand for the difference between this extraction and sign-off's.
# Cells are neither moved nor placed again by the repair, so that the unchanged layout stays.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
if {[llength $hold_branch_pins]} {
    repair_hold_at_branches eco $hold_branch_pins 0.03 0.0 $hold_branch_cell ""
}
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -skip_placing_again
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_buffer_removal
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
detailed_route -output_drc $build/reports/9_1_eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/9_1_eco.antenna.rpt

write_db $build/9_1_eco.odb

extract_corners 9_1_eco_after
set after [slack_table]
report_corner_timing 9_1_eco_after $corners
if {[llength $port_a_clock_offset]} {
    report_port_offsets $port_a_clock_pins B_CLK
}
if {[llength $hold_branch_pins]} {
    set rmw_cells [count_delay_cells_between {g_bank*.u_bank.u_sram.u_macro/A_CLK} $hold_branch_pins]
    puts "eco: [dict size $rmw_cells] delay cells on the worst read-modify-write paths: [dict keys $rmw_cells]"
}

set lines [list "eco: [llength $added] cells added, [llength $resized] resized, $removed removed, $rerouted nets rerouted, $created nets new"]
lappend lines [format "eco: %-6s %9s %9s %9s %9s" corner setup_before setup_after hold_before hold_after]
foreach corner $corners {
    lassign [dict get $before $corner] setup_old - hold_old -
    lassign [dict get $after $corner] setup_new - hold_new -
    lappend lines [format "eco: %-6s %9.3f %9.3f %9.3f %9.3f" $corner $setup_old $setup_new $hold_old $hold_new]
}
set report [open $build/reports/9_1_eco.rpt w]
puts $report [join $lines \n]
puts $report "added: $added"
puts $report "resized: $resized"
close $report
puts [join $lines \n]
