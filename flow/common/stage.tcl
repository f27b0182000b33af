proc read_views {{corner slow}} {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty $lib
    }
}

# Warnings from read_sdc are errors here, because a name that matches nothing leaves a
# constraint silently unapplied.
proc read_constraints {sdc} {
    with_output_to_variable log {
        read_sdc $sdc
    }
    puts -nonewline $log
    if {[regexp -line {^\[(WARNING|ERROR) [^\]]+\].*$} $log found]} {
        error "constraints: $sdc is not clean: $found"
    }
}

proc check_constrained {} {
    with_output_to_variable log {
        check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    }
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "constraints: check_setup is not clean"
    }
}

proc read_wire_rc {} {
    source $::env(WIRE_RC)
}

proc report_stage_timing {stage} {
    estimate_parasitics -placement
    with_output_to_variable summary {
        report_worst_slack -max -digits 3
        report_wns -digits 3
        report_tns -digits 3
        report_worst_slack -min -digits 3
    }
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 3
        report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 3
    }
    set report [open $::env(TE_BUILD)/reports/$stage.timing.rpt w]
    puts $report $summary
    puts $report $paths
    close $report
    puts $summary
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }
    foreach first $macros {
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] legal"
}

proc check_supplies {nets} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "supplies: [llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected, grid of $nets joined"
}

# worst setup path of each named group, written to a report and the log
proc report_named_paths {file groups {scene ""}} {
    set report [open $file w]
    foreach {label direction pattern} $groups {
        set objects [expr {[string first / $pattern] >= 0 ? [get_pins $pattern] : [get_ports $pattern]}]
        if {![llength $objects]} {
            error "named paths: nothing matches $pattern"
        }
        set options [list -path_delay max -group_path_count 1 -$direction $objects]
        if {$scene ne ""} {
            lappend options -scenes $scene
        }
        set path [lindex [find_timing_paths {*}$options] 0]
        if {$path eq ""} {
            error "named paths: no path $direction $pattern"
        }
        set line [format "%-24s %8.3f ns  %s -> %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $report $line
        puts "path $line"
    }
    close $report
}
