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

proc tree_sinks {net} {
    set sinks {}
    foreach branch [buffer_tree $net] {
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    lsort $sinks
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

# the clear of the bit counter and the miso shift register
set clear_pins {}
foreach inst [$block getInsts] {
    if {[string match {u_spi.u_slave.bit_count*} [$inst getName]] || [string match {u_spi.u_slave.out_shift*} [$inst getName]]} {
        lappend clear_pins [$inst findITerm RESET_B]
    }
}
if {[llength $clear_pins] != 22} {
    error "eco: [llength $clear_pins] clear pins found in u_spi.u_slave, 22 expected"
}

# Every clear pin must hang on one gate through buffers alone, and that gate must drive nothing
# else, or the new term would reach other registers too.
set roots {}
foreach pin $clear_pins {
    set net [$pin getNet]
    set driver [driver_of $net]
    while {[is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    dict set roots [$net getName] $net
}
if {[dict size $roots] != 1} {
    error "eco: the clear pins hang on [dict size $roots] gates: [dict keys $roots]"
}
set clear_net [lindex [dict values $roots] 0]
set clear_gate [[driver_of $clear_net] getInst]
set expected [lsort [lmap pin $clear_pins { format %s/RESET_B [[$pin getInst] getName] }]]
if {[tree_sinks $clear_net] ne $expected} {
    error "eco: [$clear_net getName] reaches [tree_sinks $clear_net]"
}
puts "eco: clear [$clear_net getName] from [$clear_gate getName] ([[$clear_gate getMaster] getName]) to [llength $expected] pins"

# the synchronized reset and test mode
set reset_net [[[$block findInst u_clkrst.u_spi_sync.u_test_mux] findITerm X] getNet]
set test_net [[[pad_of_port test_mode] findITerm p2c] getNet]
lassign [pin_centre [driver_of $clear_net]] gate_x gate_y
set reset_branch [nearest_branch $reset_net $gate_x $gate_y]
set test_branch [nearest_branch $test_net $gate_x $gate_y]
puts "eco: spi_rst_n from [$reset_branch getName], test_mode from [$test_branch getName]"

# fill and cell status before the change
set status {}
set fill {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill $inst
    }
}
set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set shapes [$net getName] [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# the new clear, (clear & spi_rst_n) | test_mode
# The old clear is high whenever test_mode is, so shift mode keeps the clear off as before.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_a21o_1] eco_spi_reset]
set gate_net [odb::dbNet_create $block eco_spi_reset_clear]
foreach iterm [$clear_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $gate_net
    }
}
[$gate findITerm A1] connect $clear_net
[$gate findITerm A2] connect $reset_branch
[$gate findITerm B1] connect $test_branch
[$gate findITerm X] connect $gate_net

# room for the gate
# The gate takes the place of the fewest abutting fill cells nearest the old gate. It is then
# legalized with every other cell locked, and what is left of the gap is filled again.
set gate_width [[$gate getMaster] getWidth]
set rows {}
foreach inst $fill {
    lassign [$inst getLocation] x y
    if {abs([um $x] - $gate_x) < 20.0 && abs([um $y] - $gate_y) < 20.0} {
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set best {}
set best_cost inf
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
        set start [lindex $cells $first 0]
        set end $start
        set run {}
        foreach cell [lrange $cells $first end] {
            lassign $cell x0 x1 inst
            if {$x0 != $end} break
            set end $x1
            lappend run $inst
            if {$end - $start >= $gate_width} break
        }
        if {$end - $start < $gate_width} continue
        set cost [expr {abs([um $start] - $gate_x) + abs([um $y] - $gate_y) + 2.0 * [llength $run]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $start $y [[lindex $run 0] getOrient] $run]
        }
    }
}
if {![llength $best]} {
    error "eco: no fill cells near ($gate_x, $gate_y) make room for [$gate getName]"
}
lassign $best x y orient run
set removed [lmap inst $run { $inst getName }]
foreach inst $run {
    odb::dbInst_destroy $inst
}
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "eco: [$gate getName] at [um [lindex [$gate getLocation] 0]] [um [lindex [$gate getLocation] 1]]"

# incremental routing of the nets whose pins changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $shapes $name]} continue
    if {[dict get $shapes $name] eq [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]} continue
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

# paths through the new gate
with_output_to_variable paths {
    foreach {scene side} {func_slow max func_fast min func_slow min} {
        report_checks -path_delay $side -scenes $scene -through [get_pins eco_spi_reset/X] -fields {slew cap fanout} -digits 3
        report_checks -path_delay $side -scenes $scene -through [get_pins eco_spi_reset/A2] -fields {slew cap fanout} -digits 3
    }
}
set report [open $build/reports/eco_spi_reset.rpt w]
puts $report "eco: clear [$clear_net getName] from [$clear_gate getName], spi_rst_n from [$reset_branch getName], test_mode from [$test_branch getName]"
puts $report "eco: [llength $added] cells added, [llength $removed] fill cells removed, [llength $rerouted] nets rerouted"
puts $report "added: [lsort $added]"
puts $report "removed: [lsort $removed]"
puts $report "rerouted: [lsort $rerouted]"
puts $report $paths
close $report
puts "eco: [llength $added] cells added, [llength $removed] fill cells removed, [llength $rerouted] nets rerouted"
