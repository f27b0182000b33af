source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] grade_fixes.tcl]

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

# The spare flops have their clock pins tied low, so only they may be left without a clock.
proc check_constrained {} {
    with_output_to_variable log {
        check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
    }
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "constraints: check_setup is not clean"
    }
    with_output_to_variable log {
        check_setup -verbose -no_clock
    }
    set spares 0
    set others {}
    foreach line [split $log \n] {
        set line [string trim $line]
        if {$line eq "" || [string match Warning:* $line]} continue
        if {[string match ${::spare_prefix}*/CLK $line]} {
            incr spares
        } else {
            lappend others $line
        }
    }
    if {[llength $others]} {
        puts -nonewline $log
        error "constraints: [llength $others] register clock pins have no clock, such as [lindex $others 0]"
    }
    puts "constraints: no clock at $spares spare flop clock pins only"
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

proc lef_cut_resistance {} {
    set cut_resistance {}
    set layer ""
    set lef [open $::env(TECH_LEF)]
    foreach line [split [read $lef] \n] {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set cut_resistance $layer $ohms
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $lef
    if {[dict size $cut_resistance] < 7} {
        error "extraction: cut resistance found for [dict keys $cut_resistance] only in $::env(TECH_LEF)"
    }
    return $cut_resistance
}

# parasitics as sign-off extracts them, one file a corner
# Sign-off extracts with the cut resistance of the technology LEF and scales capacitance by 1.12
# at the slow corner and 0.88 at the fast one. The platform's wire values set the cuts to a tenth
# of the LEF's in the database, so the LEF's values stand for the extraction and are put back
# after it. A pad's signal pin and its bond pad meet without a wire, and sign-off extracts no such
# net, while this extraction would give it the pad pin's metal (1.5 pF). Only nets with a routed
# wire are therefore written, and the others are listed in PREFIX_unwired.txt. Returns the file of
# each corner, PREFIX_CORNER.spef.
proc extract_signoff_corners {prefix corners} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set session_values {}
    dict for {layer ohms} [lef_cut_resistance] {
        set cut [$tech findLayer $layer]
        dict set session_values $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    dict for {layer ohms} $session_values {
        [$tech findLayer $layer] setResistance $ohms
    }

    set wired {}
    set unwired [open ${prefix}_unwired.txt w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} {
            puts $unwired [$net getName]
            continue
        }
        lappend wired [$net getName]
    }
    close $unwired
    write_spef -nets [get_nets $wired] $prefix.spef
    set spef [open $prefix.spef]
    set text [read $spef]
    close $spef
    file delete $prefix.spef
    if {[regexp -all -line {^\*D_NET } $text] != [llength $wired]} {
        error "extraction: $prefix.spef holds [regexp -all -line {^\*D_NET } $text] of [llength $wired] routed nets"
    }

    set files {}
    foreach corner $corners {
        set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
        if {$scaled eq $text && $factor != 1.0} {
            error "extraction: no capacitance unit line in $prefix.spef"
        }
        set spef [open ${prefix}_$corner.spef w]
        puts -nonewline $spef $scaled
        close $spef
        dict set files $corner ${prefix}_$corner.spef
    }
    return $files
}
