# reset assertion, timed through the clear and preset arcs, flat across the hierarchy
# The layout's timer has no clear or preset arcs, so this run is made in the open timer (tools/).
# For each reset source the run finds the asynchronous pins that its assertion reaches, and from
# them the registers that it holds, by propagating the asserted value through the netlist: logic
# by its functions, a register by its clear or preset. Every path from the source through an
# asserted clear or preset arc is then reported at its endpoint, at setup and hold, with the
# endpoint marked held or not. scripts/check_reset_assert.py judges the report.
set report $::env(RESET_REPORT)
file delete -force $report
source [file join [file dirname [info script]] flat_load.tcl]

sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    error "reset assertion: the timer's clear and preset arcs stay off"
}

proc name {object} {
    string map {\\ {}} [get_full_name $object]
}

# asynchronous pins
# a register without a reset has its clear tied off, which the constants show; only the live pins
# are followed.
set active {RESET_B 0 SET_B 0}
set live {}
set tied 0
foreach pin [all_registers -async_pins] {
    set lib_pin [get_property $pin lib_pin_name]
    if {![dict exists $active $lib_pin]} {
        error "reset assertion: asynchronous pin [name $pin] of kind $lib_pin is not known"
    }
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
        incr tied
        continue
    }
    lappend live $pin
}
if {![llength $live]} {
    error "reset assertion: no live clear or preset pin"
}
set live_cells {}
foreach pin $live {
    dict set live_cells [name [get_cells -of_objects $pin]] 1
}

# an endpoint that the source does not hold: a register held by another reset, a register with its
# clear tied off, or a macro
proc end_kind {cell_name cell} {
    if {[dict exists $::live_cells $cell_name]} {
        return register
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]]} {
        return no_reset
    }
    return macro
}

# outputs of a register held by a pin, with the value the hold gives them
proc held_outputs {pin} {
    set cell [get_cells -of_objects $pin]
    set lib_pin [get_property $pin lib_pin_name]
    set q [expr {$lib_pin eq "RESET_B" ? 0 : 1}]
    set values {}
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_name [get_property $out lib_pin_name]
        if {$out_name eq "Q"} {
            dict set values $out $q
        } elseif {$out_name eq "Q_N"} {
            dict set values $out [expr {1 - $q}]
        } else {
            error "reset assertion: output $out_name of [name $cell] is not known"
        }
    }
    return $values
}

# assertion of one source: its value is held, and every register whose clear or preset that
# asserts holds its outputs in turn, until nothing changes
proc assert_source {pin value {watch {}}} {
    global live active
    set cased [dict create $value [list $pin]]
    set_case_analysis $value $pin
    set asserted {}
    set rounds 0
    while 1 {
        incr rounds
        set new {0 {} 1 {}}
        foreach async $live {
            if {[dict exists $asserted $async]} continue
            if {[sta::pin_sim_logic_value $async] ne [dict get $active [get_property $async lib_pin_name]]} continue
            dict set asserted $async 1
            dict for {out q} [held_outputs $async] {
                if {[sta::pin_sim_logic_value $out] eq "X"} {
                    dict lappend new $q $out
                }
            }
        }
        set changed 0
        foreach q {0 1} {
            set outs [lsort -unique [dict get $new $q]]
            if {[llength $outs]} {
                set_case_analysis $q $outs
                dict lappend cased $q {*}$outs
                set changed 1
            }
        }
        if {!$changed || $rounds > 50} break
    }
    # data inputs of the other register sources, which take these values at the next edge
    set next {}
    foreach {source_name d} $watch {
        dict set next $source_name [sta::pin_sim_logic_value $d]
    }
    dict for {q pins} $cased {
        unset_case_analysis $pins
    }
    return [list [dict keys $asserted] $rounds $next]
}

# cells clocked by a clock gate's output, through the tree's buffers and inverters and the clock
# gates behind it
proc gated_registers {cell} {
    set out [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set registers {}
    set front $out
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[get_property $load_cell is_hierarchical]} continue
                set ref [get_property $load_cell ref_name]
                if {[regexp {^sg13g2_(buf|inv)_|^sg13g2_\w*lgcp} $ref]} {
                    lappend next [get_pins -of_objects $load_cell -filter "direction == output"]
                } else {
                    lappend registers $load_cell
                }
            }
        }
        set front [concat {*}$next]
    }
    return $registers
}

# reset sources
# Every startpoint of a path into a live clear or preset pin is a source, but for the last stage
# of a reset synchronizer: it falls only through its own clear, since its data input is the first
# stage, which the same source clears, so its assertion is timed from that source. The script
# checks that shape on the netlist before it sets the stage aside.
proc synchronizer_stage {clock_pin} {
    set cell [get_cells -of_objects $clock_pin]
    set d [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    set clear [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]
    if {![llength $d] || ![llength $clear]} {
        return ""
    }
    # hold repair may put buffers between the stages
    set driver [leaf_driver $d]
    while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        set driver [leaf_driver [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
    if {$driver eq "" || [get_property $driver lib_pin_name] ne "Q"} {
        return ""
    }
    set first [get_cells -of_objects $driver]
    set first_clear [get_pins -quiet -of_objects $first -filter "lib_pin_name == RESET_B"]
    if {![llength $first_clear] || [clear_root $first_clear] ne [clear_root $clear]} {
        return ""
    }
    return [name $first]
}

# the leaf pin that drives a pin's net
proc leaf_driver {pin} {
    set drivers {}
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {![get_property [get_cells -of_objects $other] is_hierarchical]} {
            lappend drivers $other
        }
    }
    if {[llength $drivers] != 1} {
        return ""
    }
    return [lindex $drivers 0]
}

# the first driver behind a clear pin that is no buffer or delay cell
proc clear_root {pin} {
    set driver [leaf_driver $pin]
    while {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
            break
        }
        set driver [leaf_driver $inputs]
    }
    return [expr {$driver eq "" ? "" : [name $driver]}]
}

# a standard cell with no clock or enable pin, through which a mask is followed
proc logic_cell {cell} {
    if {[get_property $cell is_hierarchical]} {
        return 0
    }
    if {![regexp {^sg13g2_[a-z0-9]+_[0-9]+$} [get_property $cell ref_name]]} {
        return 0
    }
    expr {![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == GATE"]]}
}

proc net_loads {pin} {
    get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"
}

# masks of a register source: the logic inputs that the source alone drives to a known value while
# it asserts, away from its clears. At setup a path through such a gate is settled by the source's
# own path into the endpoint, which the functional constraints time, so the mask blocks it there.
# The registers whose data input the masks hold are returned as well.
# A companion is a register that takes the same next value as the source at every edge that a
# path from the source can be captured at (RESET_COMPANIONS, source then companion pattern, with
# the table's reason and the testbench's assertion), so it holds the source's value there too.
proc source_companions {source_name} {
    set pins {}
    if {![info exists ::env(RESET_COMPANIONS)]} {
        return $pins
    }
    foreach {source_pattern companion} $::env(RESET_COMPANIONS) {
        if {![string match $source_pattern $source_name]} continue
        set found [get_pins -quiet $companion]
        if {![llength $found]} {
            error "reset assertion: companion $companion of $source_name matches no pin"
        }
        lappend pins {*}$found
    }
    return $pins
}

proc source_masks {driver value asserted {companions {}}} {
    set clear_cone {}
    foreach pin [get_fanin -to $asserted -flat -trace_arcs all] {
        dict set clear_cone [name $pin] 1
    }
    set_case_analysis $value $driver
    foreach companion $companions {
        set_case_analysis $value $companion
    }
    set masks {0 {} 1 {}}
    set ends {}
    set seen {}
    set front [list $driver {*}$companions]
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            foreach load [net_loads $pin] {
                if {[dict exists $seen [name $load]]} continue
                dict set seen [name $load] 1
                set cell [get_cells -of_objects $load]
                if {![logic_cell $cell]} continue
                set outs [get_pins -of_objects $cell -filter "direction == output"]
                set load_value [sta::pin_sim_logic_value $load]
                if {![dict exists $clear_cone [name $load]] && $load_value in {0 1}} {
                    dict lappend masks $load_value $load
                }
                lappend next {*}$outs
            }
        }
        set front $next
    }
    unset_case_analysis $driver
    foreach companion $companions {
        unset_case_analysis $companion
    }
    return $masks
}

# registers whose data input is held by the masks
proc masked_ends {masks} {
    set ends {}
    set front [concat {*}[dict values $masks]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            set cell [get_cells -of_objects $pin]
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                if {[dict exists $seen [name $out]]} continue
                dict set seen [name $out] 1
                if {[sta::pin_sim_logic_value $out] ni {0 1}} continue
                foreach load [net_loads $out] {
                    set load_cell [get_cells -of_objects $load]
                    if {[logic_cell $load_cell]} {
                        lappend next $load
                    } elseif {[get_property $load lib_pin_name] eq "D" && [sta::pin_sim_logic_value $load] in {0 1}} {
                        lappend ends $load
                    }
                }
            }
        }
        set front $next
    }
    lsort -unique $ends
}

set out [open $report w]
set period [get_property [get_clocks core_clk] period]
puts $out "run design $::env(FLAT_TOP) corner $corner mode $::env(FLAT_MODE) clocks $::env(FLAT_CLOCKS) period $period\
    async [expr {[llength $live] + $tied}] live [llength $live] tied $tied sdc_warnings $sdc_warnings"

# bad input: a delay added on the last cell of the worst clear path into the named endpoint
if {[info exists ::env(RESET_BAD_ENDPOINT)]} {
    set end_pins [get_pins $::env(RESET_BAD_ENDPOINT)]
    set path [lindex [find_timing_paths -through $live -to $end_pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        error "reset assertion: no clear path into $::env(RESET_BAD_ENDPOINT) for the bad input"
    }
    set points [get_property $path points]
    set cell_pin [get_property [lindex $points end-1] pin]
    set cell [get_cells -of_objects $cell_pin]
    set delay [expr {[get_property [lindex $points end-1] arrival] - [get_property [lindex $points end-2] arrival]}]
    if {$delay <= 0.0} {
        error "reset assertion: the bad input's cell [name $cell] has no delay to scale"
    }
    # the cell's late delay scaled so that it grows by the bad input's delay
    set_timing_derate -late -cell_delay [expr {1.0 + $::env(RESET_BAD_DELAY) / $delay}] $cell
    puts $out "bad_input delay $::env(RESET_BAD_DELAY) cell [name $cell]"
}
if {[info exists ::env(RESET_BAD_NO_MASKS)]} {
    puts $out "bad_input no_masks"
}

set sources {}
set seen {}
foreach start [get_fanin -to $live -flat -startpoints_only] {
    if {[dict exists $seen [name $start]]} continue
    dict set seen [name $start] 1
    if {[lsearch -exact $live $start] >= 0} continue
    if {[sta::pin_sim_logic_value $start] ne "X"} {
        puts $out "source_constant [name $start]"
        continue
    }
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
        set from [get_ports [get_full_name $start]]
        set driver $from
        set kind port
    } else {
        set cell [get_cells -of_objects $start]
        set first [synchronizer_stage $start]
        if {$first ne ""} {
            puts $out "source_synchronizer [name $cell] first $first"
            continue
        }
        set from $start
        set driver [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
        if {[llength $driver] != 1} {
            error "reset assertion: source [name $cell] has no single Q"
        }
        set kind register
    }
    lappend sources [list $from $driver $kind]
}
if {![llength $sources]} {
    error "reset assertion: no reset source"
}

# the data inputs of the register sources
set watch {}
foreach source $sources {
    lassign $source from driver kind
    if {$kind eq "register"} {
        dict set watch [name $from] [get_pins -of_objects [get_cells -of_objects $from] -filter "lib_pin_name == D"]
    }
}

# first pass: the pins and registers that each source holds, and the register sources that it
# asserts at the next edge
set assertion {}
foreach source $sources {
    lassign $source from driver kind
    # the asserted value is the one that asserts more pins
    set best {}
    foreach value {0 1} {
        lassign [assert_source $driver $value $watch] asserted rounds next
        if {![llength $best] || [llength $asserted] > [llength [lindex $best 1]]} {
            set best [list $value $asserted $rounds $next]
        }
    }
    dict set assertion [name $from] $best
}

foreach source $sources {
    lassign $source from driver kind
    set source_name [name $from]
    lassign [dict get $assertion $source_name] value asserted rounds next
    if {![llength $asserted]} {
        puts $out "source_none $source_name"
        continue
    }
    set held {}
    set asserted_names {}
    foreach async $asserted {
        dict set held [name [get_cells -of_objects $async]] 1
        dict set asserted_names [name $async] 1
    }
    # registers held from the next edge by a register source that this one asserts then
    set held_next {}
    set later {}
    dict for {other d_value} $next {
        if {$other eq $source_name} continue
        set other_value [lindex [dict get $assertion $other] 0]
        if {$d_value ne $other_value} continue
        lappend later $other
        foreach async [lindex [dict get $assertion $other] 1] {
            set cell_name [name [get_cells -of_objects $async]]
            if {![dict exists $held $cell_name]} {
                dict set held_next $cell_name 1
            }
        }
    }
    puts $out "source $source_name kind $kind value $value asserted [llength $asserted] held [dict size $held]\
        held_next [dict size $held_next] rounds $rounds"
    foreach other $later {
        puts $out "asserts_next $source_name $other"
    }

    # masks at setup, not for a port, whose path the functional constraints do not time
    set masks {0 {} 1 {}}
    if {$kind eq "register" && ![info exists ::env(RESET_BAD_NO_MASKS)]} {
        set companions [source_companions $source_name]
        foreach companion $companions {
            puts $out "companion $source_name [name $companion]"
        }
        set masks [source_masks $driver $value $asserted $companions]
    }
    set mask_count [llength [concat {*}[dict values $masks]]]

    foreach {side check} {max setup min hold} {
        if {$check eq "setup" && $mask_count} {
            dict for {mask_value pins} $masks {
                if {[llength $pins]} {
                    set_case_analysis $mask_value $pins
                }
            }
            set held_ends [masked_ends $masks]
            puts $out "masks setup $source_name pins $mask_count ends [llength $held_ends]"
            foreach end_pin $held_ends {
                puts $out "masked_end setup $source_name [name $end_pin] value [sta::pin_sim_logic_value $end_pin]"
            }
        }
        set ends [find_timing_paths -from $from -through $asserted -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -unconstrained]
        set counts {held 0 listed 0}
        foreach end $ends {
            set end_pin [get_property $end endpoint]
            set end_name [name $end_pin]
            set slack [get_property $end slack]
            if {[llength [get_ports -quiet [get_full_name $end_pin]]]} {
                set end_kind port
                set end_cell $end_name
            } else {
                set cell [get_cells -of_objects $end_pin]
                set end_cell [name $cell]
                if {[dict exists $held $end_cell]} {
                    set end_kind held
                } elseif {[dict exists $held_next $end_cell]} {
                    set end_kind held_next
                } else {
                    set end_kind [end_kind $end_cell $cell]
                }
                # a clock gate whose registers the source holds
                # a clock gate: held_gate where it clocks only registers that the source holds or
                # that have no reset, memory_gate where SRAMs are among them too
                if {$end_kind eq "macro" && [regexp {^sg13g2_\w*lgcp} [get_property $cell ref_name]]} {
                    set gated [gated_registers $cell]
                    set free 0
                    set memories 0
                    foreach reg_cell $gated {
                        set reg [name $reg_cell]
                        if {[dict exists $held $reg]} continue
                        set reg_kind [end_kind $reg $reg_cell]
                        if {$reg_kind eq "no_reset"} continue
                        if {$reg_kind eq "macro" && [string match RM_IHPSG13_* [get_property $reg_cell ref_name]]} {
                            incr memories
                            continue
                        }
                        incr free
                    }
                    if {![llength $gated] || $free} {
                        set end_kind gate
                    } elseif {$memories} {
                        set end_kind memory_gate
                    } else {
                        set end_kind held_gate
                    }
                }
            }
            if {$end_kind eq "held"} {
                dict incr counts held
                continue
            }
            dict incr counts listed
            set points [get_property $end points]
            set via ""
            foreach point $points {
                set pin_name [name [get_property $point pin]]
                if {[dict exists $asserted_names $pin_name]} {
                    set via $pin_name
                }
            }
            set arrival [get_property [lindex $points end] arrival]
            if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e20} {
                puts $out "path $check $source_name $end_kind $end_name via $via slack none arrival [format %.3f $arrival]"
            } else {
                puts $out [format "path %s %s %s %s via %s slack %.3f arrival %.3f required %.3f" $check $source_name \
                    $end_kind $end_name $via $slack $arrival [expr {$arrival + $slack}]]
            }
        }
        puts $out "ends $check $source_name held [dict get $counts held] listed [dict get $counts listed]"
        if {$check eq "setup" && $mask_count} {
            dict for {mask_value pins} $masks {
                if {[llength $pins]} {
                    unset_case_analysis $pins
                }
            }
        }
    }
}
puts $out "end sources [llength $sources]"
close $out
