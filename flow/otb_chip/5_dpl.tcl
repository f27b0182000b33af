source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reset_lines.tcl

read_stage 4_gpl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# electrical repair, then legal places
estimate_parasitics -placement
repair_design
detailed_placement

# reset lines of a faster grade, legalized with every other cell held where it stands
if {[llength $reset_lines] || [llength $reset_pull]} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }
    set moved {}
    foreach pull $reset_pull {
        lappend moved {*}[pull_cells {*}$pull]
    }
    if {[llength $reset_lines]} {
        build_reset_lines $reset_lines $reset_line_step $reset_line_cell 8 $reset_line_root_hold
        set_dont_touch [get_cells reset_line_*]
        set_dont_touch [get_nets reset_line_*]
        if {$reset_line_root_hold} {
            hold_line_roots $reset_line_root_cell
        }
    }
    foreach inst $locked {
        if {[lsearch -exact $moved $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# spare groups where they landed
settle_spares
check_placement -verbose

write_stage 5_dpl

# timing at the slow corner, with ideal clocks
estimate_parasitics -placement
set report $::env(CHIP_BUILD)/reports/5_dpl_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -format end -group_path_count 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 >> $report
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_named_paths $::env(CHIP_BUILD)/reports/5_dpl.paths.rpt $named_paths

# endpoints near or past failing, by unit
set units [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $report_slack_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set unit otb_chip
    if {[string first . $endpoint] > 0} {
        set unit [lindex [split $endpoint .] 0]
    }
    dict incr units $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $startpoint $endpoint]
    }
}
set report [open $::env(CHIP_BUILD)/reports/5_dpl_units.txt w]
dict for {unit count} $units {
    lassign [dict get $worst $unit] slack startpoint endpoint
    puts $report [format "%-12s %5d under %.2f ns, worst %7.3f ns from %s to %s" $unit $count \
        $report_slack_margin $slack $startpoint $endpoint]
}
close $report

# forwarded clock
# With ideal clocks the output link paths lack the delay of the out_clk pad, which cancels the
# data pads' delay behind the tree. Both link clocks are propagated here, still without a tree.
set_propagated_clock [get_clocks {out_clk out_clk_pin}]
set report $::env(CHIP_BUILD)/reports/5_dpl_link.txt
report_checks -path_delay max -to [get_ports {out_data[*] out_valid}] -group_path_count 3 \
    -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -to [get_ports {out_data[*] out_valid}] -group_path_count 3 \
    -format full_clock_expanded -digits 3 >> $report
