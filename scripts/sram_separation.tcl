source [file dirname [info script]]/flat_timing.tcl

# Each line of a chain is a driver pin up the clock path from a pin, with the transition there that
# leads to the pin's rising edge. The walk ends at a port or at the first cell that is not a clock
# buffer or inverter, whose output is the last line.
proc clock_chain {pin} {
    set chain {}
    set transition rise
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} break
        lappend chain [list [get_full_name $driver] $transition]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_inv_* $master]} {
            set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return $chain
}

proc pin_arrival {name side transition} {
    set arrival [get_property [get_pins $name] arrival_${side}_$transition]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "sram separation: no $side $transition arrival at $name"
    }
    return $arrival
}

# two-port macros
set banks {}
foreach cell [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_2P_* [get_property $cell ref_name]]} {
        lappend banks [get_full_name $cell]
    }
}
if {![llength $banks]} {
    error "sram separation: no two-port macro in $::env(FLAT_TOP)"
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
    error "sram separation: [llength $clocks] clocks in mode $::env(FLAT_MODE), where the banks' clock is the only one"
}
set period [get_property $clocks period]

set out [open $::env(SEPARATION_REPORT) w]
puts $out "design $::env(FLAT_TOP) corner $corner clocks $::env(FLAT_CLOCKS) clock [get_name $clocks] period $period"
dict for {level count} $unannotated {
    puts $out "unannotated $level $count"
}

# arrivals at both ports, and the common pin of their clock paths
# The derates of the constraints make the early and late arrivals differ on the shared part of
# the tree too, so the late minus early arrival at the last common pin is credited back, as the
# timer's reconvergence pessimism removal does on a path between the two ports.
foreach bank $banks {
    set a_chain [clock_chain $bank/A_CLK]
    set b_chain [clock_chain $bank/B_CLK]
    set common -
    set credit 0.0
    foreach link $a_chain {
        lassign $link name transition
        set index [lsearch -index 0 -exact $b_chain $name]
        if {$index < 0} continue
        if {[lindex $b_chain $index 1] ne $transition} {
            error "sram separation: $name leads to A_CLK and B_CLK of $bank with opposite transitions"
        }
        set common $name
        set credit [expr {[pin_arrival $name max $transition] - [pin_arrival $name min $transition]}]
        break
    }
    puts $out [format "bank %s a_early %.4f a_late %.4f b_early %.4f b_late %.4f common %s credit %.4f" $bank \
        [pin_arrival $bank/A_CLK min rise] [pin_arrival $bank/A_CLK max rise] \
        [pin_arrival $bank/B_CLK min rise] [pin_arrival $bank/B_CLK max rise] $common $credit]
}
puts $out done
close $out
