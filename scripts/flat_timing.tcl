set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
file delete -force $report

# placed level
# a placed level has no parasitics yet, so its wires are estimated from the placement and written
# out for the linked run
if {[info exists ::env(FLAT_ESTIMATE_DB)]} {
    read_db $::env(FLAT_ESTIMATE_DB)
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(FLAT_EXTRA_LIBS) $::env(FLAT_VIEW_LIBS)] {
        read_liberty $lib
    }
    source $::env(WIRE_RC)
    estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
    exit
}

source [file join [file dirname [info script]] flat_load.tcl]

# nets that the layout leaves without a wire, by level
# a pad pin meets its bond pad without a wire, and such nets carry no parasitics, as in sign-off
set unwired_nets {}
if {[info exists ::env(FLAT_UNWIRED)]} {
    foreach entry $::env(FLAT_UNWIRED) {
        lassign [split $entry =] path listing
        if {![file readable $listing]} {
            error "flat timing: list of unwired nets $listing is missing"
        }
        foreach name [split [string trim [read [open $listing]]] \n] {
            set name [string map {\\ {}} $name]
            dict set unwired_nets [expr {$path eq "" ? $name : "$path/$name"}] 1
        }
    }
}

# drivers without parasitics that still drive a load, by level
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated [dict create top 0]
set unwired 0
foreach path $paths {
    dict set unannotated $path 0
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    if {[dict exists $unwired_nets [string map {\\ {}} [get_full_name $net]]]} {
        incr unwired
        continue
    }
    set level top
    foreach path $paths {
        if {[string match $path/* $name]} {
            set level $path
        }
    }
    dict incr unannotated $level
}

# timing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set instances [llength [get_cells -hierarchical *]]

report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

set out [open $report w]
puts $out "design $::env(FLAT_TOP) mode $::env(FLAT_MODE) corner $corner clocks $::env(FLAT_CLOCKS) instances $instances"
dict for {level count} $unannotated {
    puts $out "unannotated $level $count"
}
puts $out "unwired [dict size $unwired_nets] $unwired"
puts $out "sdc_warnings $sdc_warnings"
puts $out [format "slack setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
    $setup_wns $setup_tns $hold_wns $hold_tns]
close $out

# paths across the partition edge
# worst setup and hold through the partitions' input pins, their mark and idle outputs, and their
# peak outputs into the exchange
if {[info exists ::env(FLAT_EDGE_REPORT)]} {
    set groups {
        into {run part_id* cmd_* hit_* road_* cfg_road_width*}
        out {mark_* idle}
        peak {peak_*}
    }
    set out [open $::env(FLAT_EDGE_REPORT) w]
    foreach {group names} $groups {
        set pins [get_pins [lmap name $names { format u_track*/%s $name }]]
        if {![llength $pins]} {
            error "flat timing: no partition pin matches $names"
        }
        foreach {side check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                error "flat timing: no $check path through the partitions' $group pins"
            }
            puts $out [format "edge %s %s %.3f %s %s" $group $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $out
}

# paths into the clock gates of the chip's banks and into the flops behind them
if {[info exists ::env(FLAT_GATED_REPORT)]} {
    set out [open $::env(FLAT_GATED_REPORT) w]
    set cells [get_cells -hierarchical *]
    foreach {bank prefix} $::env(FLAT_GATED_BANKS) {
        set gate_pins {}
        set data_pins {}
        foreach cell $cells {
            set name [string map {\\ {}} [get_full_name $cell]]
            if {[string first $prefix $name] != 0} continue
            set master [get_property $cell ref_name]
            if {[string match sg13g2_slgcp_* $master]} {
                lappend gate_pins [get_pins -of_objects $cell -filter "name == GATE"]
            } elseif {[string match sg13g2_*df* $master]} {
                lappend data_pins [get_pins -of_objects $cell -filter "name == D"]
            }
        }
        if {![llength $gate_pins] || ![llength $data_pins]} {
            error "flat timing: bank $bank ($prefix) has [llength $gate_pins] gates and [llength $data_pins] flops"
        }
        foreach {kind pins} [list gate $gate_pins data $data_pins] {
            foreach {side check} {max setup min hold} {
                set path [lindex [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack] 0]
                if {$path eq ""} {
                    error "flat timing: no $check path into the $kind pins of bank $bank"
                }
                puts $out [format "gated %s %s %s %d %.3f %s %s" $bank $kind $check [llength $pins] \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    close $out
}
