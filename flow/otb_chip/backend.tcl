# The timing graph is built ahead of the constraints, so that the warning on the partitions' tied
# strap pins comes out before read_constraints, which takes any warning for a fault.
proc build_timing_graph {} {
    with_output_to_variable log {
        report_worst_slack -max
    }
    puts -nonewline $log
}

# The slow views are read last, so that a session without scenes times with their delays.
proc read_chip_libs {corners} {
    foreach corner [lreverse $corners] {
        set key [string toupper $corner]
        set ::corner_libs($corner) [concat $::env(LIBS_$key) $::env(IO_LIB_$key) $::env(TE_LIB_$key)]
        foreach lib $::corner_libs($corner) {
            with_output_to_variable log {
                read_liberty $lib
            }
        }
    }
    build_timing_graph
}

# The scenes stand before the constraints are read, because the port budgets are taken from the
# clock arrivals in every scene. Constraints read twice into a mode keep the first port delays.
proc define_chip_scenes {corners} {
    foreach mode {func shift} {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
        }
    }
}

# Both modes are timed in one session, each at every corner, so that repair sees the shift paths
# too. A scene is named MODE_CORNER.
proc read_chip_modes {corners} {
    read_chip_libs $corners
    define_chip_scenes $corners
    read_mode_constraints
}

proc read_mode_constraints {} {
    foreach {mode sdc} [list func $::env(CHIP_SDC) shift $::env(CHIP_SDC_SHIFT)] {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# input pad pins
# The extraction gives each input pad's pin about 1.5 pF, which the placement and route estimates
# leave out. The board driver then passes a falling edge through the pad up to 0.6 ns later than
# the estimate shows, on clocks and data alike, so repair on an estimate sees that load too.
set ::pad_pin_load 1.52

proc pad_pin_loads {} {
    foreach mode {func shift} {
        set_mode $mode
        set_load $::pad_pin_load [get_nets -of_objects [all_inputs]]
    }
    set_mode func
}

proc read_chip_backend {stage corners} {
    read_db $::env(CHIP_BUILD)/$stage.odb
    set ::clock_tree_built 1
    read_chip_modes $corners
    source $::env(WIRE_RC)
}

proc scenes {corners} {
    concat [lmap corner $corners { format func_%s $corner }] [lmap corner $corners { format shift_%s $corner }]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a cell between a net and its loads, or between a net and one load pin
proc add_cell {master name x y input_net output_name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    return $inst
}

# buffers at a fixed step along a path of corner points, the first standing at the first point
proc build_line {net points step master prefix} {
    set cells {}
    lassign [lindex $points 0] x y
    set places [list [list $x $y]]
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set count [expr {max(1, int(ceil((abs($x1 - $x) + abs($y1 - $y)) / $step)))}]
        for {set index 1} {$index <= $count} {incr index} {
            lappend places [list [expr {$x + ($x1 - $x) * $index / $count}] [expr {$y + ($y1 - $y) * $index / $count}]]
        }
        set x $x1
        set y $y1
    }
    foreach place $places {
        set inst [add_cell $master ${prefix}_[llength $cells] {*}$place $net ${prefix}_[llength $cells]_net]
        lappend cells $inst
        set net [[$inst findITerm X] getNet]
    }
    return $cells
}

proc insert_before {iterm master name} {
    set net [$iterm getNet]
    lassign [pin_centre $iterm] x y
    set inst [add_cell $master $name $x $y $net ${name}_out]
    $iterm disconnect
    $iterm connect [[$inst findITerm X] getNet]
    return $inst
}

proc scene_slacks {name} {
    set scene [sta::find_scene $name]
    set slacks {}
    foreach side {max min} {
        lappend slacks [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        lappend slacks [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    return $slacks
}

proc path_slack {scene side pins} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -to $pins -group_path_count 1]
    if {![llength $paths]} {
        error "no $side path to [get_full_name [lindex $pins 0]] in $scene"
    }
    get_property [lindex $paths 0] slack
}

proc pin_latency {pin side} {
    get_property $pin arrival_${side}_rise
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_latency $pin max]}]
    }
    expr {$sum / [llength $pins]}
}

proc report_chip_timing {stage scenes} {
    set summary [format "%-11s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene $scenes {
        append summary "\n" [format "%-11s %9.3f %9.3f %9.3f %9.3f" $scene {*}[scene_slacks $scene]]
    }
    with_output_to_variable paths {
        foreach scene $scenes {
            report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -format end -digits 3
            report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -format end -digits 3
        }
        report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -scenes func_fast -fields {slew cap fanout} -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    }
    with_output_to_variable area {
        report_design_area
    }
    set report [open $::env(CHIP_BUILD)/reports/$stage.timing.rpt w]
    puts $report $summary
    puts $report $area
    puts $report $paths
    close $report
    puts $summary
    puts -nonewline $area
}

# insertion and skew at the registers and macros of each clock, at the slow corner
# A pin behind an inverted clock rises on the falling edge, half a period late, and that half
# period is taken off. The partitions are counted apart, from their ports.
proc clock_sinks {} {
    set sinks [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "track_engine"} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set rise [pin_latency $pin max]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || abs($rise) > 1e3} continue
        if {$rise > $fall} {
            set rise [expr {$rise - [get_property $clocks period] / 2}]
        }
        dict lappend sinks [get_name $clocks] $rise
    }
    return $sinks
}

proc figure_line {label values} {
    set values [lsort -real $values]
    format "%-26s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]
}

proc report_clock_figures {stage partitions partition_latency} {
    set lines [list [format "%-26s %6s %8s %8s %8s %8s" group sinks mean min max skew]]
    set sinks [clock_sinks]
    foreach clock {core_clk cam_clk pmt_clk spi_clk out_clk} {
        if {![dict exists $sinks $clock]} continue
        set values [dict get $sinks $clock]
        lappend lines [figure_line "$clock registers" $values]
        if {$clock eq "core_clk"} {
            set ports [lmap name $partitions { pin_latency [get_pins $name/core_clk] max }]
            lappend lines [figure_line "core_clk partition ports" $ports]
            set inside [lmap value $ports { expr {$value + $partition_latency} }]
            lappend lines [figure_line "core_clk partition inside" $inside]
            lappend lines [figure_line "core_clk domain" [concat $values $inside]]
        }
    }
    lappend lines [format "partition latency %.3f ns is added to each port for its registers" $partition_latency]
    set report [open $::env(CHIP_BUILD)/reports/$stage.clocks.rpt w]
    puts $report [join $lines \n]
    with_output_to_variable latency {
        report_clock_latency -digits 3
    }
    puts $report $latency
    close $report
    puts [join $lines \n]
}

# A partition's registers see their port's arrival plus the partition's own latency, which its
# timing view holds as the fastest clock-to-output arc less a register's clock-to-output.
proc partition_latency {name} {
    set clock_arrival [pin_latency [get_pins $name/core_clk] max]
    set fastest inf
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set arrival [pin_latency $pin max]
        if {$arrival > $clock_arrival} {
            set fastest [expr {min($fastest, $arrival - $clock_arrival)}]
        }
    }
    foreach flop [get_cells -filter "ref_name == sg13g2_sdfrbpq_1"] {
        if {![string match ${::spare_prefix}* [get_full_name $flop]]} break
    }
    set clock_to_q [expr {[pin_latency [get_pins -of_objects $flop -filter "lib_pin_name == Q"] max] \
        - [pin_latency [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] max]}]
    puts [format "partition latency: fastest output arc %.3f ns, register clock-to-output %.3f ns" \
        $fastest $clock_to_q]
    expr {$fastest - $clock_to_q}
}
