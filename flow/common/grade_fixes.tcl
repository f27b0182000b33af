# Layout fixes that a faster speed grade sets up in its settings; the released grade leaves them off.

# Clock offset between an SRAM's two ports
# Each pin in pins (port A clocks) is moved up the clock tree, by stages of equal polarity, to the
# net whose arrival is nearest to the offset ahead of the pin's own, and no further than the first
# cell that is not a clock buffer or inverter. The other port stays on the leaf, so port A reads
# that much earlier, while port B writes and samples as before. Returns a list of pin, old and new
# arrival at the slow corner.
proc offset_port_clocks {pins offset {corner slow}} {
    set block [ord::get_db_block]
    set moved {}
    foreach pin [get_pins $pins] {
        set name [get_full_name $pin]
        set before [port_clock_arrival $pin $corner]
        set net [get_nets -of_objects $pin]
        set inverted 0
        set best ""
        set best_gap $offset
        for {set level 0} {$level < 8} {incr level} {
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match sg13g2_buf_* $master]} {
                break
            }
            set input [get_pins -of_objects $cell -filter "direction==input"]
            set net [get_nets -of_objects $input]
            if {$inverted} continue
            set gain [expr {$before - [net_arrival $net $corner]}]
            set gap [expr {abs($gain - $offset)}]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            error "clock offset: no net of the same polarity up the tree of $name"
        }
        lassign [split $name /] inst_name term_name
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        $iterm disconnect
        $iterm connect [$block findNet [get_full_name $best]]
        lappend moved [list $name $before [get_full_name $best]]
    }
    estimate_parasitics -placement
    set table {}
    foreach entry $moved {
        lassign $entry name before net
        set after [port_clock_arrival [get_pins $name] $corner]
        lappend table [list $name $before $after $net]
        puts [format "clock offset: %s %.3f -> %.3f ns (%s)" $name $before $after $net]
    }
    return $table
}

proc port_clock_arrival {pin corner} {
    set path [lindex [find_timing_paths -through $pin -path_delay max -corner $corner] 0]
    foreach point [get_property $path points] {
        if {[get_property $point pin] eq $pin} {
            return [get_property $point arrival]
        }
    }
    # a clock pin of a macro ends no data path: take the pin's arrival property
    return [get_property $pin arrival_max_rise]
}

proc net_arrival {net corner} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    return [get_property $driver arrival_max_rise]
}

# Hold repair at the branch
# The timer's hold repair delays an endpoint's own net, which at a bank's write data also carries
# the read-modify-write path from the other port and the lane's long paths. Here each endpoint in
# pins whose hold slack is under margin gets its delay on the short path alone: at the input pin
# nearest the endpoint, on the worst hold path, whose setup slack keeps keep after the delay at
# the slow corner. Endpoints that no such pin serves are left to the timer's repair and reported.
proc repair_hold_at_branches {pins margin keep cell estimate {slow_ratio 2.6} {rounds 4}} {
    set inserted 0
    set left {}
    set index 0
    foreach pin [get_pins $pins] {
        for {set round 0} {$round < $rounds} {incr round} {
            set slack [get_property $pin slack_min]
            if {$slack >= $margin} break
            set need [expr {$margin - $slack}]
            set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
            set target ""
            foreach point [lreverse [get_property $path points]] {
                set load [get_property $point pin]
                if {$load eq $pin} continue
                if {[get_property $load direction] ne "input"} continue
                if {[get_property $load slack_max] - $slow_ratio * $need >= $keep} {
                    set target $load
                    break
                }
            }
            if {$target eq ""} {
                lappend left [get_full_name $pin]
                break
            }
            insert_buffer -buffer_cell $cell -load_pins [list $target] -buffer_name hold_branch_$index -net_name hold_branch_net_$index
            incr index
            incr inserted
            if {$estimate ne ""} {
                estimate_parasitics $estimate
            }
        }
    }
    puts "hold at branches: $inserted delay cells, [llength $left] endpoints left to the timer's repair"
    return $left
}
