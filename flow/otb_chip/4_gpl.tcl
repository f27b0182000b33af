source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl

read_stage 3_pdn

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# corner regions
# The camera capture and hit FIFO take a strip along the west edge of the south band, beside the
# camera pads, and the output link one along its east edge, beside the output pads, so that
# port paths stay short. Only registers keep their unit's name in the flat netlist, so each
# region takes the unit's registers, is sized from them at the region utilization and stays open
# to other cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "track_engine"} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_height [expr {$band_top - [$core yMin]}]
foreach {unit edge} {u_hit west u_out east} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set width [expr {round($area / $region_utilization / $band_height)}]
    if {$edge eq "west"} {
        set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] $band_top]
    } else {
        set box [list [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] $band_top]
    }
    set region [odb::dbRegion_create $block ${unit}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${unit}_group]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %s: %d registers in %.0f x %.0f um along the %s edge" $unit \
        [llength $members] [expr {double($width) / $dbu}] [expr {double($band_height) / $dbu}] $edge]
}

# north spine
# The timing-driven placer can pull the hit select's registers into the spine beside the northern
# partitions' ports, and then some 770 nets cross the spine at the lower partitions' top edge,
# where it has about 450 tracks. A soft blockage keeps global placement out of the spine north of
# the lower partitions, so that it stays a routing channel, and legalization may still use it.
set spine_west [$core xMin]
set spine_east [$core xMax]
set north_start [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "track_engine"} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
    if {[$box yMin] > $band_top} {
        set north_start [expr {min($north_start, [$box yMin])}]
    }
}
set north_spine [odb::dbBlockage_create $block $spine_west $north_start $spine_east [$core yMax]]
$north_spine setSoft
puts [format "north spine: soft placement blockage %.2f um wide from y %.2f um" \
    [expr {double($spine_east - $spine_west) / $dbu}] [expr {double($north_start) / $dbu}]]

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains
# Chain k runs from scan_in[k] through a quarter of the chip's scan flops and then partition
# k's chain to scan_out[k], in place of the ties that the RTL leaves there. The quarters
# follow the partitions: west or east half by x, then south or north by y, so that each quarter
# lies nearest its partition. Inside a quarter the falling-edge flops come first and the
# rising-edge ones after them, so that a chain changes edge at most once, on the way from a
# falling-edge flop to a rising-edge one. Each group is taken nearest first, the falling-edge flops
# from the scan input pad and the rising-edge ones from the last falling-edge flop, and the walk
# never ends on a synchronizer's first stage.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Edge of core_clk that clocks a net in shift mode, 1 for falling, empty where core_clk does not
# reach it. A clock mux is followed on both inputs, because only one of them leads to core_clk.
proc clock_edge {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "core_clk"} {
            return 0
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return ""
    }
    set invert 0
    switch -glob [[$driver getMaster] getName] {
        sg13g2_buf_* - sg13g2_clkbuf_* - sg13g2_dlygate* {
            set inputs A
        }
        sg13g2_inv_* - sg13g2_clkinv_* {
            set inputs A
            set invert 1
        }
        sg13g2_mux2_* {
            set inputs {A0 A1}
        }
        sg13g2_*lgcp_* {
            set inputs CLK
        }
        sg13g2_IOPadIn {
            set inputs pad
        }
        default {
            return ""
        }
    }
    set edges {}
    foreach pin $inputs {
        set edge [clock_edge [[$driver findITerm $pin] getNet]]
        if {$edge ne ""} {
            lappend edges [expr {$edge ^ $invert}]
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] > 1} {
        error "scan: both edges of core_clk reach [$net getName]"
    }
    return [lindex $edges 0]
}

set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set edge [clock_edge [[$inst findITerm CLK] getNet]]
        if {$edge eq ""} {
            error "scan: core_clk does not clock [$inst getName]"
        }
        set clocks [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
        if {[llength $clocks] != 1} {
            error "scan: [$inst getName] has the functional clocks {$clocks}, not one"
        }
        lappend flops [concat [list $inst] [centre $inst] $edge $clocks]
        dict set clock_of $inst $clocks
    }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set quarters {}
foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    set side [lsort -integer -index 2 $side]
    set middle [expr {[llength $side] / 2}]
    lappend quarters [lrange $side 0 [expr {$middle - 1}]] [lrange $side $middle end]
}
# quarters are west south, west north, east south, east north: partitions 0, 2, 1, 3
set quarter_of_chain [dict create 0 0 2 1 1 2 3 3]

# Connect a pin to the net of another, making the net where the pin has none.
proc join_pins {driver load name} {
    set net [$driver getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $driver connect $net
    }
    $load disconnect
    $load connect $net
}

# Order flops nearest first from a point, and return the order with the last point and clock
# reached. A step between two flops goes to the nearest flop of the same functional clock or,
# where either is on core_clk, of any clock, because only those steps are bounded as crossings in
# functional use. Where no such flop is left the nearest one is taken, and the chain's count of
# such steps is reported.
proc scan_step_allowed {from to} {
    expr {$from eq "" || $from eq $to || $from eq "core_clk" || $to eq "core_clk"}
}

proc nearest_first {left x y clock} {
    set order {}
    while {[llength $left]} {
        set best -1
        set best_distance inf
        set fallback 0
        set fallback_distance inf
        set index 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $fallback_distance} {
                set fallback $index
                set fallback_distance $distance
            }
            if {$distance < $best_distance && [scan_step_allowed $clock [lindex $flop 4]]} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        if {$best < 0} {
            set best $fallback
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $flop 0]
        lassign [lrange $flop 1 2] x y
        set clock [lindex $flop 4]
    }
    list $order $x $y $clock
}

# Whether core_clk itself clocks a net in functional use, through buffers, inverters and clock
# gates but no clock multiplexer.
proc on_core_clk {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "core_clk"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        switch -glob [[$driver getMaster] getName] {
            sg13g2_buf_* - sg13g2_clkbuf_* - sg13g2_dlygate* - sg13g2_inv_* - sg13g2_clkinv_* {
                return [on_core_clk [[$driver findITerm A] getNet]]
            }
            sg13g2_*lgcp_* {
                return [on_core_clk [[$driver findITerm CLK] getNet]]
            }
            sg13g2_IOPadIn {
                return [on_core_clk [[$driver findITerm pad] getNet]]
            }
        }
    }
    return 0
}

# The chip's part of a chain ends on a core_clk flop that is no synchronizer's first stage, so that
# the step into the partition's chain crosses no clock domain in functional use.
proc end_off_stage1 {order} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && ([string match *stage1* [[lindex $order $last] getName]]
            || ![on_core_clk [[[lindex $order $last] findITerm CLK] getNet]])} {
        incr last -1
    }
    if {![on_core_clk [[[lindex $order $last] findITerm CLK] getNet]]} {
        error "scan: no core_clk flop can end the chain before its partition"
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

# The scan outputs pass an AND gate with test_mode beside their pads, so that in functional use
# they stay low and their 16 mA pads do not switch the board load with each change of a
# partition's last chain flop.
set test_mode [[pad_of_port test_mode] findITerm p2c]
set core_box [$block getCoreArea]
proc beside_core {inst box} {
    lassign [centre $inst] x y
    set margin [expr {10 * [[ord::get_db_block] getDefUnits]}]
    set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
    set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin)}]
    list $x $y
}

# falling-edge flops by chain
# The few falling-edge flops run on several functional clocks, and a chain takes them all before
# its first rising-edge flop. So each clock's falling-edge flops go to one chain, the one whose
# quarter holds most of them among the chains that have no other clock's yet, and no chain steps
# between two of those clocks.
set falling_of [dict create 0 {} 1 {} 2 {} 3 {}]
set taken [dict create]
set falling_clocks [dict create]
foreach flop $flops {
    if {[lindex $flop 3] == 1} {
        dict lappend falling_clocks [lindex $flop 4] $flop
    }
}
set by_size [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $falling_clocks]
foreach {clock members} $by_size {
    set best -1
    set best_count -1
    for {set chain 0} {$chain < 4} {incr chain} {
        if {$clock ne "core_clk" && [dict exists $taken $chain]} continue
        set quarter [lindex $quarters [dict get $quarter_of_chain $chain]]
        set count 0
        foreach flop $members {
            if {[lsearch -exact -index 0 $quarter [lindex $flop 0]] >= 0} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $chain
            set best_count $count
        }
    }
    if {$best < 0} {
        error "scan: more functional clocks have falling-edge flops than there are chains"
    }
    if {$clock ne "core_clk"} {
        dict set taken $best $clock
    }
    dict set falling_of $best [concat [dict get $falling_of $best] $members]
}

for {set chain 0} {$chain < 4} {incr chain} {
    set output_pad [pad_of_port "scan_out\[$chain\]"]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$chain]
    $gate setLocation {*}[beside_core $output_pad $core_box]
    $gate setPlacementStatus PLACED

    set input_pad [pad_of_port "scan_in\[$chain\]"]
    lassign [centre $input_pad] x y

    set quarter [lindex $quarters [dict get $quarter_of_chain $chain]]
    lassign [nearest_first [dict get $falling_of $chain] $x $y ""] falling x y clock
    lassign [nearest_first [lsearch -all -inline -index 3 $quarter 0] $x $y $clock] rising x y clock
    if {[llength $rising]} {
        set rising [end_off_stage1 $rising]
    } else {
        set falling [end_off_stage1 $falling]
    }
    set order [concat $falling $rising]
    set crossings 0
    set clock ""
    foreach inst $order {
        if {![scan_step_allowed $clock [dict get $clock_of $inst]]} {
            incr crossings
        }
        set clock [dict get $clock_of $inst]
    }

    set driver [$input_pad findITerm p2c]
    foreach inst $order {
        join_pins $driver [$inst findITerm SCD] scan_in_${chain}_pad
        set driver [$inst findITerm Q]
    }
    set partition [$block findInst u_track$chain]
    join_pins $driver [$partition findITerm scan_in] scan_in_${chain}_pad
    join_pins [$partition findITerm scan_out] [$gate findITerm A] scan_out_${chain}_partition
    join_pins [$gate findITerm X] [$output_pad findITerm c2p] scan_out_${chain}_gated
    join_pins $test_mode [$gate findITerm B] test_mode_pad
    puts "chain $chain: [llength $falling] falling-edge and [llength $rising] rising-edge chip flops, the last [[lindex $order end] getName], then u_track$chain; $crossings steps between two functional clocks other than core_clk"
}

global_connect

# ties that the chains replaced
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    if {[llength $outputs] == 1 && [llength [[lindex $outputs 0] getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy [lindex $outputs 0]
    }
}

# spare cells
place_spares $spare_units

write_stage 4_gpl
