# Layout fixes that a faster speed grade sets up in its settings; the released grade leaves them off.

# Clock offset between an SRAM's two ports
# Each pin in pins (port A clocks) is moved up the clock tree, by stages of equal polarity, to the
# first net that puts it between low and high ns ahead of the other port's clock pin, measured
# with the new wire at the slow corner. The search ends at the first cell that is not a clock
# buffer or inverter, and a pin that no net puts in the band stops the run. The other port stays
# on the leaf. Returns a list of pin, net and offset.
proc offset_port_clocks {pins other low high {corner slow}} {
    set block [ord::get_db_block]
    set table {}
    foreach pin [get_pins $pins] {
        set name [get_full_name $pin]
        set other_name [regsub {[^/]+$} $name $other]
        lassign [split $name /] inst_name term_name
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        set leaf [$iterm getNet]
        set net [get_nets -of_objects $pin]
        set inverted 0
        set found ""
        for {set level 0} {$level < 8 && $found eq ""} {incr level} {
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match sg13g2_buf_* $master]} {
                break
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
            if {$inverted} continue
            $iterm disconnect
            $iterm connect [$block findNet [get_full_name $net]]
            estimate_parasitics -placement
            set offset [expr {[clock_pin_arrival $other_name $corner] - [clock_pin_arrival $name $corner]}]
            if {$offset >= $low && $offset <= $high} {
                set found [get_full_name $net]
            } elseif {$offset > $high} {
                break
            }
        }
        if {$found eq ""} {
            $iterm disconnect
            $iterm connect $leaf
            estimate_parasitics -placement
            error "clock offset: no net up the tree puts $name between $low and $high ns ahead of $other_name"
        }
        lappend table [list $name $found $offset]
        puts [format "clock offset: %s on %s, %.3f ns ahead of %s" $name $found $offset $other]
    }
    return $table
}

# clock arrival at a pin, from the latest rising edge of the slow corner
proc clock_pin_arrival {name corner} {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "clock offset: no arrival at $name"
    }
    return $arrival
}

# offsets of each port A clock pin against its port B pin, for the stage reports
proc report_port_offsets {pins other} {
    foreach pin [get_pins $pins] {
        set name [get_full_name $pin]
        set other_name [regsub {[^/]+$} $name $other]
        puts [format "clock offset: %s %.3f ns ahead of %s" $name \
            [expr {[get_property [get_pins $other_name] arrival_max_rise] - [get_property $pin arrival_max_rise]}] $other]
    }
}

# Hold repair at the branch
# The timer's hold repair mends an endpoint on the endpoint's own net, which at a bank's write
# data also carries the read-modify-write path from the other port and the lane's long paths.
# Here each endpoint in pins whose hold slack is under margin gets a delay cell on the short path
# alone: at the input pin of the worst hold path with the most setup slack, if that slack keeps
# keep after the cell, charged at least the cell's own delay at the slow corner. The cells are
# kept from later repairs. Endpoints that no such pin serves are left to the timer's repair and
# reported. estimate is the option of estimate_parasitics for the new nets, or empty on extracted
# wires, and tag names the stage in the new cells' names.
proc repair_hold_at_branches {tag pins margin keep cell estimate {cell_delay 0.35} {slow_ratio 2.6} {rounds 4}} {
    set inserted {}
    set left {}
    foreach pin [get_pins $pins] {
        for {set round 0} {$round < $rounds} {incr round} {
            set slack [get_property $pin slack_min]
            if {$slack >= $margin} break
            set cost [expr {max($slow_ratio * ($margin - $slack), $cell_delay)}]
            set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
            set target ""
            set best_slack ""
            foreach point [get_property $path points] {
                set load [get_property $point pin]
                if {$load eq $pin || [get_property $load direction] ne "input"} continue
                # an input port starts the path and is no load to put a cell before, and neither
                # is a pad cell, whose pad pin sits on the bond pad's net outside the core
                if {[string first / [get_full_name $load]] < 0} continue
                if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $load] ref_name]]} continue
                if {[string match hold_branch_* [get_full_name [get_cells -of_objects $load]]]} continue
                set setup [get_property $load slack_max]
                if {$setup - $cost < $keep} continue
                if {$best_slack eq "" || $setup > $best_slack} {
                    set target $load
                    set best_slack $setup
                }
            }
            if {$target eq ""} {
                lappend left [get_full_name $pin]
                break
            }
            set name hold_branch_${tag}_[llength $inserted]
            insert_buffer -buffer_cell $cell -load_pins [list $target] -buffer_name $name -net_name ${name}_net
            lappend inserted $name
            if {$estimate ne ""} {
                estimate_parasitics $estimate
            }
        }
    }
    if {[llength $inserted]} {
        set_dont_touch [get_cells hold_branch_${tag}_*]
    }
    puts "hold at branches: [llength $inserted] delay cells, [llength $left] endpoints left to the timer's repair"
    return $left
}

# delay and hold cells on the setup paths between two pin sets, for the stage reports
proc count_delay_cells_between {from to {count 200}} {
    set cells {}
    foreach path [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max \
            -group_path_count $count -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set instance [get_cells -quiet -of_objects $pin]
            if {$instance eq ""} continue
            set master [get_property $instance ref_name]
            if {[string match *dlygate* $master] || [string match hold* [get_full_name $instance]]} {
                dict set cells [get_full_name $instance] $master
            }
        }
    }
    return $cells
}
