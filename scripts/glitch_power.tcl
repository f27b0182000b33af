set activity_file $::env(ACTIVITY_FILE)
set activity_scope [split $::env(ACTIVITY_SCOPE) ./]
set out $::env(POWER_DIR)
file mkdir $out

# activity
# The file is read before the design, so a missing, truncated or foreign file stops the run early.
if {![file readable $activity_file]} {
    error "glitch power: activity $activity_file is missing"
}
set handle [open $activity_file r]
set stack {}
set path {}
set outer {}
set depth 0
set duration 0
set unit_ns 0
set in_scope 0
set scope_seen 0
set closed 0
set line_number 0
array set density {}
array set duty {}
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        set name [string map {\\ {}} $name]
        lappend stack instance
        if {$in_scope} {
            lappend path $name
        } else {
            lappend outer $name
            if {$outer eq $activity_scope} {
                set in_scope 1
                set scope_seen 1
                set depth [llength $stack]
            }
        }
    } elseif {[regexp {^\((SAIFILE|NET|PORT)$} $line -> block]} {
        lappend stack [string tolower $block]
    } elseif {$line eq ")"} {
        if {![llength $stack]} {
            error "glitch power: $activity_file:$line_number: a closing bracket with no open block"
        }
        set block [lindex $stack end]
        if {$block eq "instance"} {
            if {$in_scope && [llength $stack] == $depth} {
                set in_scope 0
            }
            if {$in_scope} {
                set path [lrange $path 0 end-1]
            } else {
                set outer [lrange $outer 0 end-1]
            }
        }
        set stack [lrange $stack 0 end-1]
        if {$block eq "saifile"} {
            set closed 1
        }
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> multiplier unit]} {
        set unit_ns [expr {$multiplier * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\((\S+) (\(.*\))\)$} $line -> name states]} {
        if {!$in_scope || [lindex $stack end] ne "net"} continue
        if {![regexp {\(T1 (\d+)\)} $states -> high] || ![regexp {\(TC (\d+)\)} $states -> toggles]} {
            error "glitch power: $activity_file:$line_number: no T1 or TC for $name"
        }
        set key [join [concat $path [list [string map {\\ {}} $name]]] /]
        set density($key) [expr {$toggles / ($duration * $unit_ns)}]
        set duty($key) [expr {double($high) / $duration}]
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
    } elseif {$line ne ""} {
        error "glitch power: $activity_file:$line_number: line not understood: [string range $line 0 59]"
    }
}
close $handle
if {!$closed || [llength $stack]} {
    error "glitch power: $activity_file ends inside a block, so it is truncated"
}
if {$duration == 0 || $unit_ns == 0} {
    error "glitch power: $activity_file has no duration or time scale"
}
if {!$scope_seen} {
    error "glitch power: no instance of $activity_file matches the scope $::env(ACTIVITY_SCOPE)"
}
set window_ns [expr {$duration * $unit_ns}]
puts "glitch power: [array size density] nets over [format %.3f $window_ns] ns from $activity_file"

# views and netlists
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# memories
# Their clock-to-output arcs are read as combinational. The timer spreads activity only through
# combinational arcs and from registers, so every net behind a memory output would keep none.
foreach lib $::env(POWER_MACRO_LIBS) {
    set handle [open $lib r]
    set text [read $handle]
    close $handle
    if {![regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]} {
        error "glitch power: $lib has no clock-to-output arc"
    }
    set copy $out/[file tail $lib]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(POWER_TOP)

# parasitics, each partition from its own extraction
read_spef $::env(POWER_SPEF)
foreach partition $::env(PARTITIONS) {
    read_spef -path $partition $::env(PARTITION_SPEF)
}

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# pin activity
# Every pin on a net takes the net's toggle rate and duty. The net names of the file are matched
# without their escapes, since the netlist and the simulator escape different characters.
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set net [$pin net]
        set key [string map {\\ {}} [get_full_name $net]]
        if {![info exists density($key)]} {
            set key [string map {\\ {}} [get_full_name [$net highest_connected_net]]]
        }
        if {[info exists density($key)]} {
            set_power_activity -pins $pin -density $density($key) -duty $duty($key)
        }
    }
}
foreach port [all_inputs] {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[info exists density($key)]} {
        set_power_activity -input_ports $port -density $density($key) -duty $duty($key)
    }
}

# annotation
# The count is of the activity that the power is computed with, whatever was set above.
set pins 0
set annotated 0
set left [open $out/unannotated.txt w]
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        } else {
            puts $left "[get_full_name $pin] [get_property $pin activity]"
        }
    }
}
close $left
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts "glitch power: $annotated of $pins pins annotated ([format %.2f $share] %)"
if {$share < 95.0} {
    error "glitch power: only [format %.2f $share] % of the pins have activity from $activity_file"
}

# instance table
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach instance [sta::network_leaf_instances] {
    set power [sta::instance_power $instance [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
}
close $table
report_power > $out/report_power.txt
puts "glitch power: [format %.3f [expr {$total * 1e3}]] mW in all, window [format %.3f $window_ns] ns"

# clock and register groups
# The mode's constraints are read only now, because the table above must not depend on them. The
# memories are cut out of the timing graph, or the clock would run on through their outputs.
set_disable_timing [get_cells -hierarchical -filter {ref_name =~ RM_*}]
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set groups [open $out/groups.txt w]
foreach instance [all_registers -cells] {
    puts $groups "GROUP sequential [string map {\\ {}} [get_full_name $instance]]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $groups "GROUP clock [string map {\\ {}} [get_full_name [$pin instance]]]"
    }
}
puts $groups "WINDOW $window_ns"
close $groups
puts "glitch power: finished"
