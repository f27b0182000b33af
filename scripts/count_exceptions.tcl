set mode $::env(EXC_MODE)
set sdc $::env(EXC_SDC)
set report $::env(EXC_REPORT)
file delete -force $report
set ::env(SIGNOFF_MODE) $mode

foreach input [concat $::env(EXC_DB) $::env(EXC_LIBS) $::env(EXC_SPEF) $sdc] {
    if {![file readable $input]} {
        error "exceptions: $input is missing"
    }
}

# final database and slow views
read_db $::env(EXC_DB)
foreach lib $::env(EXC_LIBS) {
    with_output_to_variable log {
        read_liberty $lib
    }
}

# The timing graph is built ahead of the constraints, so that the warning on the partitions' tied
# strap pins does not count against them. The parasitics come first too, because the partition's
# port budgets are taken from the clock arrivals.
with_output_to_variable log {
    report_worst_slack -max
}
read_spef $::env(EXC_SPEF)

# constraint commands seen while the file is read
# The file is evaluated as one script instead of through read_sdc, so that every command knows its
# own line in the file, inside if blocks too.
set counted {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}
set refused {set_disable_timing set_clock_groups set_data_check}
set ::calls {}
foreach command [concat $counted $refused] {
    set ::original($command) [namespace origin $command]
    rename $command {}
    proc $command {args} [format {
        set frame [info frame -1]
        if {[dict get $frame type] ne "eval" || [dict exists $frame file]} {
            error "exceptions: %1$s outside the lines of $::sdc"
        }
        lappend ::calls [list [dict get $frame line] %1$s $args]
        uplevel 1 [list $::original(%1$s) {*}$args]
    } $command]
}

set file [open $sdc]
set text [read $file]
close $file
set ::clock_tree_built 1
with_output_to_variable log {
    uplevel #0 $text
}
puts -nonewline $log
if {[regexp -line {^\[(WARNING|ERROR) [^\]]+\].*$} $log found]} {
    error "exceptions: $sdc is not clean: $found"
}
set_propagated_clock [all_clocks]

# A load set by the constraints is timed wrongly until the parasitics are read again.
read_spef $::env(EXC_SPEF)

foreach command [concat $counted $refused] {
    rename $command {}
    interp alias {} $command {} $::original($command)
}

# options of each exception
proc parse_exception {line command arguments} {
    set flags {-setup -hold -rise -fall -ignore_clock_latency -reset_path -start -end}
    set lists {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
    set parsed [dict create flags {} selection {} values {}]
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $flags} {
            dict lappend parsed flags $word
        } elseif {$word in $lists} {
            incr index
            if {$index >= [llength $arguments]} {
                error "exceptions: line $line, $word without objects"
            }
            dict lappend parsed selection $word [lindex $arguments $index]
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            error "exceptions: line $line, $command option $word cannot be parsed"
        } else {
            dict lappend parsed values $word
        }
    }
    set values [llength [dict get $parsed values]]
    set wanted [expr {$command eq "set_false_path" ? 0 : ($command eq "set_case_analysis" ? 2 : 1)}]
    if {$values != $wanted} {
        error "exceptions: line $line, $command has $values values where $wanted are expected"
    }
    if {$command ne "set_case_analysis" && ![llength [dict get $parsed selection]]} {
        error "exceptions: line $line, $command selects every path"
    }
    return $parsed
}

# sides that an exception times
proc exception_sides {command flags} {
    switch $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_multicycle_path { set sides [expr {"-hold" in $flags ? "min" : "max"}] }
        set_false_path {
            set sides {}
            if {"-hold" ni $flags} { lappend sides max }
            if {"-setup" ni $flags} { lappend sides min }
        }
    }
    foreach edge {rise fall} {
        if {"-$edge" in $flags} {
            set sides [lmap side $sides { format %s_%s $side $edge }]
        }
    }
    return $sides
}

proc clock_names {clocks} {
    join [lsort -unique [lmap clock $clocks { get_name $clock }]] ,
}

# clocks of the register behind an endpoint, for a path that ends without a check
proc register_clocks {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ""
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    set clocks {}
    foreach clock_pin $clock_pins {
        lappend clocks {*}[get_property $clock_pin clocks]
    }
    clock_names $clocks
}

proc pin_cell {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return [list port $name]
    }
    list [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]
}

# every endpoint that the selection reaches, one path each
proc list_endpoints {line side selection} {
    set rows [dict create]
    set ends [find_timing_paths -path_delay $side {*}$selection -unconstrained \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        if {[dict exists $rows $name] && [lindex [dict get $rows $name] 5] <= $slack} continue
        set start [get_property $end startpoint]
        set start_clock [clock_names [get_property $end startpoint_clock]]
        set end_clock [clock_names [get_property $end endpoint_clock]]
        if {$end_clock eq ""} {
            set end_clock [register_clocks $pin]
        }
        dict set rows $name [list [get_full_name $start] $start_clock $end_clock {*}[pin_cell $pin] $slack]
    }
    return $rows
}

proc worst_slacks {} {
    list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]
}

# timed endpoints of the mode
set timed [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $end endpoint]] 1
}

set out [open $report.part w]
puts $out [join [list mode $mode $sdc] \t]
puts $out [join [list timed [dict size $timed]] \t]

foreach call $::calls {
    lassign $call line command arguments
    if {$command in $refused} {
        error "exceptions: line $line, $command cannot be counted"
    }
    set parsed [parse_exception $line $command $arguments]
    if {$command eq "set_case_analysis"} {
        puts $out [join [list exception $line $command case 0] \t]
        continue
    }

    # The timer lists no false path, so a false path is lifted for its own query and set again.
    set selection [dict get $parsed selection]
    set flags [dict get $parsed flags]
    set lifted [expr {$command eq "set_false_path"}]
    if {$lifted} {
        set before [worst_slacks]
        unset_path_exceptions {*}[lmap flag $flags { if {$flag ni {-setup -hold -rise -fall}} continue; set flag }] {*}$selection
    }
    set endpoints [dict create]
    foreach side [exception_sides $command $flags] {
        dict for {name row} [list_endpoints $line $side $selection] {
            dict set endpoints $name [list $side {*}$row]
        }
    }
    if {$lifted} {
        $::original($command) {*}$arguments
        if {[worst_slacks] ne $before} {
            error "exceptions: line $line, the timing differs after the false path was set again"
        }
    }
    if {![dict size $endpoints]} {
        error "exceptions: line $line, $command matches no path in mode $mode"
    }

    puts $out [join [list exception $line $command path [dict size $endpoints]] \t]
    dict for {name row} $endpoints {
        lassign $row side start start_clock end_clock ref lib_pin slack
        puts $out [join [list endpoint $line $side $name $ref $lib_pin $start $start_clock $end_clock $slack] \t]
    }
}
close $out
file rename -force $report.part $report
puts "exceptions: mode $mode, [llength $::calls] exception commands, [dict size $timed] timed endpoints"
