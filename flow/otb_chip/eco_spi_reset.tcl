source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)
set corners {slow typ fast}

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_chip_modes $corners
source $::env(WIRE_RC)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# nets below a net through buffers, with the net itself
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]] || [is_spare [$iterm getInst]]} continue
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[buffer_tree $output]
        }
    }
    return $nets
}

# the branch of a buffer tree whose driver stands nearest a point
proc nearest_branch {net x y} {
    set best ""
    set best_distance inf
    foreach branch [buffer_tree $net] {
        lassign [pin_centre [driver_of $branch]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    return $best
}

# the SPI slave's registers
set complete [find_inst {u_spi.u_slave.complete$_DFFE_PN0P_}]
set counter [lmap bit {0 1 2 3 4 5} { find_inst "u_spi.u_slave.bit_count\[$bit\]\$_DFFE_PP0P_" }]
set counter_nets [lmap inst $counter { [$inst findITerm Q] getNet }]
set complete_next [[$complete findITerm D] getNet]
set spi_clock [[$complete findITerm CLK] getNet]

# the rst_n and spi_cs_n pins, each from the branch of its buffer tree nearest the completion flag
lassign [pin_centre [$complete findITerm D]] complete_x complete_y
set reset_net [[[pad_of_port rst_n] findITerm p2c] getNet]
set select_net [[[pad_of_port spi_cs_n] findITerm p2c] getNet]
set reset_branch [nearest_branch $reset_net $complete_x $complete_y]
set select_branch [nearest_branch $select_net $complete_x $complete_y]
puts "eco: rst_n from [$reset_branch getName], spi_cs_n from [$select_branch getName], completion from [$complete_next getName]"

# cells and net pins before the change
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
set before [cell_state]

proc pin_set {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [pin_set $net]
}

# free spares
# A spare is free while every input is on a tie cell of the spares and its outputs are open.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return 0
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::spare_tie || ![is_spare [$driver getInst]]} {
                return 0
            }
        }
    }
    return 1
}

proc spare_group_of {inst} {
    regexp "^${::spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group
    return $group
}

# The fix needs one group that holds every type it uses. The group nearest the completion flag
# with enough free cells is taken.
set needs {sg13g2_sdfrbpq_1 1 sg13g2_nor3_1 2 sg13g2_a21o_1 1 sg13g2_or2_1 1 sg13g2_and2_1 1}
set free [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] eq $::spare_tie || ![spare_free $inst]} continue
    set group [spare_group_of $inst]
    dict lappend free $group [$inst getName]
    lassign [$inst getLocation] x y
    dict lappend places $group [list [um $x] [um $y]]
}
set chosen ""
set chosen_distance inf
dict for {group names} $free {
    set enough 1
    dict for {master count} $needs {
        set found 0
        foreach name $names {
            if {[[[find_inst $name] getMaster] getName] eq $master} {
                incr found
            }
        }
        if {$found < $count} {
            set enough 0
        }
    }
    if {!$enough} continue
    set xs 0.0
    set ys 0.0
    foreach place [dict get $places $group] {
        set xs [expr {$xs + [lindex $place 0]}]
        set ys [expr {$ys + [lindex $place 1]}]
    }
    set count [llength [dict get $places $group]]
    set distance [expr {abs($xs / $count - $complete_x) + abs($ys / $count - $complete_y)}]
    if {$distance < $chosen_distance} {
        set chosen $group
        set chosen_distance $distance
    }
}
if {$chosen eq ""} {
    error "eco: no spare group holds a free [join [dict keys $needs] {, }]"
}
puts [format "eco: spare group %s, %.0f um from the completion flag" $chosen $chosen_distance]

proc claim {group master} {
    global free
    set names [dict get $free $group]
    foreach name [lsort $names] {
        set inst [find_inst $name]
        if {[[$inst getMaster] getName] eq $master} {
            dict set free $group [lsearch -all -inline -not -exact $names $name]
            return $inst
        }
    }
    error "eco: no free $master left in $group"
}

set intact [claim $chosen sg13g2_sdfrbpq_1]
set low [claim $chosen sg13g2_nor3_1]
set high [claim $chosen sg13g2_nor3_1]
set hold [claim $chosen sg13g2_a21o_1]
set clean [claim $chosen sg13g2_or2_1]
set gate [claim $chosen sg13g2_and2_1]
set claimed [list $intact $low $high $hold $clean $gate]

# The spares and their tie nets are kept from change by the base flow, and are opened here
# for the rewiring alone.
set tie_nets {}
foreach inst $claimed {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend tie_nets [$net getName]
        }
    }
}
set tie_nets [lsort -unique $tie_nets]

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

proc add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# Each claimed pin leaves its tie net. The flop's scan pins stay tied, so SCE keeps it on D.
proc connect {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# the mark of a transfer that rst_n has not cut into, set at the edge where the counter is zero
set intact_net [add_net u_spi.u_slave.intact]
set low_net [add_net eco_spi_reset_low_out]
set high_net [add_net eco_spi_reset_high_out]
set intact_next [add_net eco_spi_reset_hold_out]
connect $low [list A [lindex $counter_nets 0] B [lindex $counter_nets 1] C [lindex $counter_nets 2] Y $low_net]
connect $high [list A [lindex $counter_nets 3] B [lindex $counter_nets 4] C [lindex $counter_nets 5] Y $high_net]
connect $hold [list A1 $low_net A2 $high_net B1 $intact_net X $intact_next]
connect $intact [list D $intact_next CLK $spi_clock RESET_B $reset_branch Q $intact_net]

# completion only where the mark stands or the slave is deselected, in which case the flag holds
# The flag's old next state is spi_cs_n ? complete : (bit_count == 31), so the AND gives the
# patched RTL's next state whatever structure synthesis gave the old one.
set clean_net [add_net eco_spi_reset_clean_out]
set gated_next [add_net eco_spi_reset_complete_out]
connect $clean [list A $intact_net B $select_branch X $clean_net]
[$complete findITerm D] disconnect
connect $gate [list A $complete_next B $clean_net X $gated_next]
[$complete findITerm D] connect $gated_next

# A tie net left without loads is removed, and its tie cell stays with an open output.
set emptied {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_spare [$driver getInst]]} continue
    if {[llength [$net getITerms]] == 1} {
        lappend emptied [$net getName]
        odb::dbNet_destroy $net
    }
}

# the claimed spares are kept from change again, and so are the tie nets that stay
foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
foreach inst $claimed {
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) at [um $x] [um $y]"
}

# incremental routing of the nets whose pins changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [pin_set $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $build/reports/10_final.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/10_final.antenna.rpt

# the base layers: every cell as it was
set after [cell_state]
set changed {}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $state} {
        lappend changed "$name [dict get $after $name], was $state"
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    }
}
if {[llength $changed]} {
    error "eco: [llength $changed] cells changed, such as [lindex $changed 0]"
}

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

# paths through the claimed cells
with_output_to_variable paths {
    foreach {scene side} {func_slow max func_fast min} {
        report_checks -path_delay $side -scenes $scene -to [get_pins [$intact getName]/D] -fields {slew cap fanout} -digits 3
        report_checks -path_delay $side -scenes $scene -through [get_pins [$clean getName]/A] -fields {slew cap fanout} -digits 3
        report_checks -path_delay $side -scenes $scene -through [get_pins [$gate getName]/A] -fields {slew cap fanout} -digits 3
    }
    report_checks -path_delay max -scenes func_slow -to [get_pins [$intact getName]/RESET_B] -fields {slew cap fanout} -digits 3
}
set report [open $build/reports/eco_spi_reset.rpt w]
puts $report "eco: rst_n from [$reset_branch getName], spi_cs_n from [$select_branch getName], completion from [$complete_next getName]"
puts $report "eco: spare group $chosen, [llength $claimed] spares claimed, no cell added, removed or moved, [llength $rerouted] nets rerouted"
puts $report "claimed: [lsort [lmap inst $claimed { format %s=%s [$inst getName] [[$inst getMaster] getName] }]]"
puts $report "tie nets removed: [lsort $emptied]"
puts $report "rerouted: [lsort $rerouted]"
puts $report $paths
close $report
puts "eco: [llength $claimed] spares claimed in $chosen, no cell added, removed or moved, [llength $rerouted] nets rerouted"
