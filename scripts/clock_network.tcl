set signoff $::env(CLOCK_SIGNOFF)

read_liberty $::env(CELL_LIB_TYP)
read_liberty $::env(IO_LIB_TYP)
foreach lib [lsort [glob $signoff/power/macro*.lib]] {
    read_liberty $lib
}
read_db $signoff/layout/final.odb

set spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# instance power of the sign-off run
set power [dict create]
set table [open $signoff/power/instances.tsv]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $table

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc plain {name} {
    string map {\\ {}} $name
}

# A cell carries the clock on only through the pins below. The test multiplexers pass their
# functional clock on A0, so a path that reaches A1 (core_clk in test mode) ends there.
proc passes {master pin} {
    switch -regexp -- $master {
        {^sg13g2_(buf|inv|dlygate|clkbuf)} { return [expr {$pin eq "A"}] }
        {^sg13g2_mux2} { return [expr {$pin eq "A0"}] }
        {^sg13g2_slgcp} { return [expr {$pin eq "CLK"}] }
        {^sg13g2_IOPadIn} { return [expr {$pin eq "pad"}] }
    }
    return 0
}

proc sink_kind {master pin} {
    switch -regexp -- $master {
        {^sg13g2_antenna} - {^bondpad} { return "" }
        {^sg13g2_s?df} { return flop }
        {^sg13g2_dl[hl]} { return latch }
        {^RM_} { return sram }
        {^sg13g2_IOPad} { return pad }
        {^sg13g2_mux2} { return test_mux }
        {^sg13g2_slgcp} { return gate_enable }
        {^track_engine$} { return partition }
    }
    return other
}

proc branch_of {name branch} {
    foreach {pattern label} $::env(CLOCK_BRANCHES) {
        if {[string match $pattern $name]} {
            return $label
        }
    }
    return $branch
}

# walk every clock from its root
set clocks [dict create]
foreach root $::env(CLOCK_ROOTS) {
    lassign [split $root =] clock start
    set queue {}
    if {$start eq ""} {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL"} {
            error "clock network: no port $clock"
        }
        set queue [list [list [$bterm getNet] 0 root]]
    } else {
        lassign [split $start /] name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "clock network: no instance $name"
        }
        set queue [list [list [$inst findITerm $pin] 0 root iterm]]
    }

    set stats [dict create]
    set seen [dict create]
    while {[llength $queue]} {
        set item [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign $item object depth branch kind
        if {$kind eq "iterm"} {
            set iterms [list $object]
        } else {
            set net $object
            if {[dict exists $seen net:[$net getId]]} continue
            dict set seen net:[$net getId] 1
            set sta_net [sta::find_net [$net getName]]
            set cap [expr {$sta_net eq "NULL" ? 0.0 : [$sta_net capacitance $scene max]}]
            dict incr stats $branch,nets
            dict lappend stats $branch,netnames [$net getName]
            dict set stats $branch,cap [expr {[value_or $stats $branch,cap 0.0] + $cap}]
            set iterms {}
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                    lappend iterms $iterm
                }
            }
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set name [plain [$inst getName]]
            if {[passes $master $pin]} {
                if {[dict exists $seen inst:$name]} continue
                dict set seen inst:$name 1
                set next [branch_of $name $branch]
                set level [expr {[string match sg13g2_IOPadIn* $master] ? $depth : $depth + 1}]
                if {![string match sg13g2_IOPad* $master]} {
                    dict lappend stats $next,cells $master
                    dict set stats $next,power [expr {[value_or $stats $next,power 0.0] + [value_or $power $name 0.0]}]
                }
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $level $next]
                    }
                }
            } else {
                set sink [sink_kind $master $pin]
                if {$sink eq ""} continue
                dict incr stats $branch,sinks
                dict incr stats $branch,sink:$sink
                dict lappend stats $branch,depths $depth
            }
        }
    }

    dict set clocks $clock $stats
}

# routed length of every clock net at once
set names {}
dict for {clock stats} $clocks {
    dict for {key value} $stats {
        if {[string match *,netnames $key]} {
            lappend names {*}$value
        }
    }
}
set lengths_file [file rootname $::env(CLOCK_OUT)]_wires.csv
report_wire_length -net $names -detailed_route -file $lengths_file
set lengths [dict create]
set channel [open $lengths_file]
gets $channel
while {[gets $channel line] >= 0} {
    dict set lengths [lindex $line 1] [lindex $line 2]
}
close $channel

# one line a branch, then the clock as a whole
set out [open $::env(CLOCK_OUT) w]
puts $out "clock\tbranch\tbuffers\tcells\tmax_depth\tmean_depth\twire_um\tsinks\tsink_kinds\tcap_pf\tcap_per_sink_ff\tpower_mw"
dict for {clock stats} $clocks {
    foreach key [dict keys $stats *,netnames] {
        set wire 0.0
        foreach name [dict get $stats $key] {
            set wire [expr {$wire + [value_or $lengths $name 0.0]}]
        }
        dict set stats [lindex [split $key ,] 0],wire $wire
    }
    set branches {}
    foreach key [dict keys $stats] {
        set branch [lindex [split $key ,] 0]
        if {$branch ni $branches} {
            lappend branches $branch
        }
    }
    set total [dict create]
    foreach branch [concat $branches all] {
        if {$branch eq "all"} {
            set source $total
        } else {
            set source [dict filter $stats key $branch,*]
            dict for {key value} $source {
                set field [lindex [split $key ,] 1]
                switch -glob -- $field {
                    cells - depths - netnames { dict lappend total all,$field {*}$value }
                    wire - cap - power { dict set total all,$field [expr {[value_or $total all,$field 0.0] + $value}] }
                    default { dict incr total all,$field $value }
                }
            }
            set source [dict filter $stats key $branch,*]
        }
        set counts [dict create]
        foreach master [value_or $source $branch,cells {}] {
            dict incr counts $master
        }
        set buffers {}
        foreach master [lsort [dict keys $counts]] {
            lappend buffers "$master:[dict get $counts $master]"
        }
        set depths [value_or $source $branch,depths {}]
        set sinks [llength $depths]
        set kinds {}
        foreach key [lsort [dict keys $source $branch,sink:*]] {
            lappend kinds "[lindex [split $key :] 1]:[dict get $source $key]"
        }
        set max_depth [expr {$sinks ? [tcl::mathfunc::max {*}$depths] : 0}]
        set mean_depth [expr {$sinks ? [tcl::mathop::+ {*}$depths] / double($sinks) : 0.0}]
        set cap [value_or $source $branch,cap 0.0]
        puts $out [join [list $clock $branch [join $buffers " "] [llength [value_or $source $branch,cells {}]] \
            $max_depth [format %.2f $mean_depth] [format %.1f [value_or $source $branch,wire 0.0]] \
            $sinks [join $kinds " "] [format %.3f [expr {$cap * 1e12}]] \
            [format %.1f [expr {$sinks ? $cap * 1e15 / $sinks : 0.0}]] \
            [format %.4f [expr {[value_or $source $branch,power 0.0] * 1e3}]]] \t]
    }
}
close $out
