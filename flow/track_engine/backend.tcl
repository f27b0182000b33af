proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
}

proc corner_slacks {corner} {
    set scene [sta::find_scene $corner]
    set slacks {}
    foreach side {max min} {
        lappend slacks [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        lappend slacks [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    return $slacks
}

proc report_corner_timing {stage corners} {
    set summary [format "%-6s %9s %9s %9s %9s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner $corners {
        append summary "\n" [format "%-6s %9.3f %9.3f %9.3f %9.3f" $corner {*}[corner_slacks $corner]]
    }
    with_output_to_variable clocks {
        report_clock_latency -digits 3
        report_clock_skew -digits 3
        report_clock_skew -hold -digits 3
    }
    with_output_to_variable paths {
        foreach corner $corners {
            report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 3
            report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format end -digits 3
        }
        report_checks -path_delay max -corner [lindex $corners 0] -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -corner [lindex $corners end] -fields {slew cap fanout} -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    }
    with_output_to_variable area {
        report_design_area
    }
    set report [open $::env(TE_BUILD)/reports/$stage.timing.rpt w]
    puts $report $summary
    puts $report $area
    puts $report $clocks
    puts $report $paths
    close $report
    puts $summary
    puts -nonewline $area
    puts -nonewline $clocks
}

# Walks a chain link through buffers and inverter pairs, which repair may have put on it.
proc chain_links {net output} {
    set links {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $output} {
                lappend links [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend links [list flop $inst $inverted]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $links
}

proc check_scan_chain {input output flop_masters} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $flop_masters && ![is_spare $inst]} {
            incr flops
        }
    }
    set net [[$block findBTerm $input] getNet]
    set visited [dict create]
    while 1 {
        set links [chain_links $net $output]
        if {[llength $links] != 1} {
            error "scan: [llength $links] chain links leave net [$net getName] after [dict size $visited] flip-flops"
        }
        lassign [lindex $links 0] kind object inverted
        if {$inverted} {
            error "scan: the chain is inverted at net [$net getName]"
        }
        if {$kind eq "port"} break
        if {[dict exists $visited $object]} {
            error "scan: the chain loops at [$object getName]"
        }
        dict set visited $object 1
        set net [[$object findITerm Q] getNet]
    }
    if {$object ne $output || [dict size $visited] != $flops} {
        error "scan: the chain reaches $object through [dict size $visited] of $flops flip-flops"
    }
    puts "scan: chain from $input to $output through $flops flip-flops"
}
