source [file dirname [info script]]/flat_timing.tcl

# clock arrival at every register and macro clock pin
# the arrival is the late one at the pin's rising transition, measured from the clock edge that
# causes it, so it holds the source pad and the tree, and a falling-edge register is measured from
# the falling edge. pins that no clock reaches, such as tied test clocks, are counted apart.
set edges [dict create]
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set edges "[get_name $clock] ^" [sta::time_sta_ui $rise]
    dict set edges "[get_name $clock] v" [sta::time_sta_ui $fall]
}

# spare flops have their clock pins tied low, so those that see no clock are counted apart, by the
# spare prefixes of the levels' layout settings. A claimed spare that sees a clock is a sink.
set spare_prefixes {}
foreach settings [glob -nocomplain [file join [file dirname [info script]] .. flow * settings.tcl]] {
    set channel [open $settings]
    if {[regexp -line {^set\s+spare_prefix\s+(\S+)} [read $channel] -> prefix]} {
        lappend spare_prefixes $prefix
    }
    close $channel
}
if {![llength $spare_prefixes]} {
    error "clock report: no spare_prefix in the layout settings"
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "design $::env(FLAT_TOP) mode $::env(FLAT_MODE) corner $corner clocks $::env(FLAT_CLOCKS)"
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
    with_output_to_variable arrivals {
        report_arrival -digits 4 $pin
    }
    set found 0
    foreach {- clock edge late} [regexp -all -inline -line {^\((\S+) ([\^v])\) r -?[0-9.]+:(-?[0-9]+\.[0-9]+)} $arrivals] {
        set latency [expr {$late - [dict get $edges "$clock $edge"]}]
        puts $out [format "sink %s %s %s %.4f" $clock [expr {$edge eq "^" ? "rise" : "fall"}] [get_full_name $pin] $latency]
        incr found
    }
    if {!$found} {
        set instance [lindex [split [get_full_name $pin] /] end-1]
        set spare 0
        foreach prefix $spare_prefixes {
            if {[string match $prefix* $instance]} {
                set spare 1
            }
        }
        incr [expr {$spare ? "spares" : "unclocked"}]
    }
}
puts $out "unclocked all any $unclocked"
puts $out "spares $spares"
puts $out "done"
close $out
