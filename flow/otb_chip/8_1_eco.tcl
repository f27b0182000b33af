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
set tech [ord::get_db_tech]

# extraction at the sign-off corners
# Sign-off extracts with the cut resistance of the technology LEF and scales capacitance by 1.12
# at the slow corner and 0.88 at the fast one. The platform's wire values, sourced above, set the
# cuts to a tenth of the LEF's, so the LEF's values stand for the extraction and are put back
# after it, because the later stages extract with the session's values.
set cut_resistance {}
set layer ""
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $lef
if {[dict size $cut_resistance] < 7} {
    error "eco: cut resistance found for [dict keys $cut_resistance] only in $::env(TECH_LEF)"
}

# A pad's signal pin and its bond pad meet without a wire. Sign-off extracts no such net, so it
# carries the pins' own load alone, while this extraction would give it the pad pin's metal as
# 1.5 pF. Only nets with a routed wire are therefore written.
proc extract_corners {name} {
    global block tech cut_resistance scratch corners
    set session_values {}
    dict for {layer ohms} $cut_resistance {
        set cut [$tech findLayer $layer]
        dict set session_values $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    dict for {layer ohms} $session_values {
        [$tech findLayer $layer] setResistance $ohms
    }

    set wired {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        lappend wired [$net getName]
    }
    write_spef -nets [get_nets $wired] $scratch/$name.spef
    set spef [open $scratch/$name.spef]
    set text [read $spef]
    close $spef
    if {[regexp -all -line {^\*D_NET } $text] != [llength $wired]} {
        error "eco: $name.spef holds [regexp -all -line {^\*D_NET } $text] of [llength $wired] routed nets"
    }
    foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
        if {$corner ni $corners} continue
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
        if {$scaled eq $text && $factor != 1.0} {
            error "eco: no capacitance unit line in $name.spef"
        }
        set spef [open $scratch/${name}_$corner.spef w]
        puts -nonewline $spef $scaled
        close $spef
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $scratch/${name}_$corner.spef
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
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -skip_placing_again
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_buffer_removal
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
    }
}
if {$moved} {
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
report_chip_timing 8_1_eco_after [scenes $corners]

set lines [list "eco: [llength $added] cells added, [llength $resized] resized, $removed removed, $rerouted nets rerouted, $created nets new"]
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
