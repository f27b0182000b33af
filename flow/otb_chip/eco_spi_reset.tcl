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
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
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
if {[$block findInst {u_spi.u_slave.intact$_DFFE_PN0P_}] ne "NULL"} {
    error "eco: u_spi.u_slave.intact is already in the database"
}

# the rst_n and spi_cs_n pins, each from the branch of its buffer tree nearest the completion flag
lassign [pin_centre [$complete findITerm D]] complete_x complete_y
set reset_net [[[pad_of_port rst_n] findITerm p2c] getNet]
set select_net [[[pad_of_port spi_cs_n] findITerm p2c] getNet]
set reset_branch [nearest_branch $reset_net $complete_x $complete_y]
set select_branch [nearest_branch $select_net $complete_x $complete_y]
puts "eco: rst_n from [$reset_branch getName], spi_cs_n from [$select_branch getName], completion from [$complete_next getName]"

# cell places and net pins before the change
set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc pin_set {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set shapes [$net getName] [pin_set $net]
}

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# new cells
proc add_inst {master name} {
    odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}

proc add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc connect {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

# the mark of a transfer that rst_n has not cut into, set at the edge where the counter is zero
set intact [add_inst sg13g2_dfrbpq_1 {u_spi.u_slave.intact$_DFFE_PN0P_}]
set intact_net [add_net u_spi.u_slave.intact]
set low [add_inst sg13g2_nor3_1 eco_spi_reset_low]
set high [add_inst sg13g2_nor3_1 eco_spi_reset_high]
set hold [add_inst sg13g2_a21o_1 eco_spi_reset_hold]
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
set clean [add_inst sg13g2_or2_1 eco_spi_reset_clean]
set gate [add_inst sg13g2_and2_1 eco_spi_reset_complete]
set clean_net [add_net eco_spi_reset_clean_out]
set gated_next [add_net eco_spi_reset_complete_out]
connect $clean [list A $intact_net B $select_branch X $clean_net]
[$complete findITerm D] disconnect
connect $gate [list A $complete_next B $clean_net X $gated_next]
[$complete findITerm D] connect $gated_next

# room for the new cells
# Each takes the place of the fewest abutting fill cells near its loads. The new cells are then
# legalized with every other cell locked, and what is left of the gaps is filled again.
proc place_in_fill {inst x y} {
    set width [[$inst getMaster] getWidth]
    set rows {}
    foreach cell [[ord::get_db_block] getInsts] {
        if {[[$cell getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$cell getLocation] cell_x cell_y
        if {abs([um $cell_x] - $x) < 30.0 && abs([um $cell_y] - $y) < 30.0} {
            dict lappend rows $cell_y [list $cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}] $cell]
        }
    }
    set best {}
    set best_cost inf
    dict for {row_y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set first 0} {$first < [llength $cells]} {incr first} {
            set start [lindex $cells $first 0]
            set end $start
            set run {}
            foreach cell [lrange $cells $first end] {
                lassign $cell x0 x1 fill
                if {$x0 != $end} break
                set end $x1
                lappend run $fill
                if {$end - $start >= $width} break
            }
            if {$end - $start < $width} continue
            set cost [expr {abs([um $start] - $x) + abs([um $row_y] - $y) + 2.0 * [llength $run]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $start $row_y [[lindex $run 0] getOrient] $run]
            }
        }
    }
    if {![llength $best]} {
        error "eco: no fill cells near ($x, $y) make room for [$inst getName]"
    }
    lassign $best start row_y orient run
    set names [lmap fill $run { $fill getName }]
    foreach fill $run {
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    return $names
}

proc pins_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        lassign [pin_centre [driver_of $net]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set removed {}
lappend removed {*}[place_in_fill $low {*}[pins_centre [lrange $counter_nets 0 2]]]
lappend removed {*}[place_in_fill $high {*}[pins_centre [lrange $counter_nets 3 5]]]
lappend removed {*}[place_in_fill $hold {*}[pins_centre [list $low_net $high_net]]]
lappend removed {*}[place_in_fill $intact $complete_x $complete_y]
lappend removed {*}[place_in_fill $clean $complete_x $complete_y]
lappend removed {*}[place_in_fill $gate $complete_x $complete_y]

set added_cells [list $intact $low $high $hold $clean $gate]
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies {VDD VSS IOVDD IOVSS}

set moved {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} {
        lappend added $name
    } elseif {[$inst getLocation] ne [lindex [dict get $status $name] 1]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: cells moved in legalization: $moved"
}
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) at [um $x] [um $y]"
}

# incremental routing of the nets whose pins changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $shapes $name]} continue
    if {[dict get $shapes $name] eq [pin_set $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $build/reports/10_final.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/10_final.antenna.rpt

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

# paths through the new cells
set intact_name {u_spi.u_slave.intact$_DFFE_PN0P_}
with_output_to_variable paths {
    foreach {scene side} {func_slow max func_fast min} {
        report_checks -path_delay $side -scenes $scene -to [get_pins $intact_name/D] -fields {slew cap fanout} -digits 3
        report_checks -path_delay $side -scenes $scene -through [get_pins eco_spi_reset_clean/A] -fields {slew cap fanout} -digits 3
        report_checks -path_delay $side -scenes $scene -through [get_pins eco_spi_reset_complete/A] -fields {slew cap fanout} -digits 3
    }
    report_checks -path_delay max -scenes func_slow -to [get_pins $intact_name/RESET_B] -fields {slew cap fanout} -digits 3
}
set report [open $build/reports/eco_spi_reset.rpt w]
puts $report "eco: rst_n from [$reset_branch getName], spi_cs_n from [$select_branch getName], completion from [$complete_next getName]"
puts $report "eco: [llength $added] cells added, [llength $removed] fill cells removed, [llength $rerouted] nets rerouted"
puts $report "added: [lsort $added]"
puts $report "removed: [lsort $removed]"
puts $report "rerouted: [lsort $rerouted]"
puts $report $paths
close $report
puts "eco: [llength $added] cells added, [llength $removed] fill cells removed, [llength $rerouted] nets rerouted"
