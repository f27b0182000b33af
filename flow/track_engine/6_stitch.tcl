source flow/track_engine/settings.tcl
source flow/common/stage.tcl
source flow/track_engine/backend.tcl
set build $::env(TE_BUILD)

read_db $build/5_dpl.odb
read_views
read_constraints $::env(TE_SDC)
read_wire_rc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flop_masters [dict values $scan_twins]

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest neighbour from the start point, then 2-opt moves until none gains. The start is fixed,
# and so is the finish when one is given.
proc chain_order {insts start {finish ""}} {
    set free {}
    foreach inst $insts {
        lappend free [list $inst [center $inst]]
    }
    set path {}
    set here $start
    while {[llength $free]} {
        set best 0
        set best_distance [distance $here [lindex $free 0 1]]
        for {set i 1} {$i < [llength $free]} {incr i} {
            set d [distance $here [lindex $free $i 1]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        lappend path [lindex $free $best]
        set here [lindex $free $best 1]
        set free [lreplace $free $best $best]
    }

    set points [concat [list $start] [lmap entry $path {lindex $entry 1}]]
    set insts [lmap entry $path {lindex $entry 0}]
    set last [expr {[llength $points] - 1}]
    if {$finish ne ""} {
        lappend points $finish
    }
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            set before [lindex $points [expr {$i - 1}]]
            set first [lindex $points $i]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set second [lindex $points $j]
                set gain [expr {[distance $before $first] - [distance $before $second]}]
                if {$j < [llength $points] - 1} {
                    set after [lindex $points [expr {$j + 1}]]
                    set gain [expr {$gain + [distance $second $after] - [distance $first $after]}]
                }
                if {$gain > 0} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set insts [lreplace $insts [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $insts [expr {$i - 1}] [expr {$j - 1}]]]]
                    set first [lindex $points $i]
                    set improved 1
                }
            }
        }
    }
    return $insts
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]}
}

# flip-flops by clock branch, the ungated branch first
set port_clock [[$block findBTerm core_clk] getNet]
set branches [dict create $port_clock {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters || [is_spare $inst]} continue
    dict lappend branches [[$inst findITerm CLK] getNet] $inst
}
foreach {net insts} $branches {
    puts "scan: [llength $insts] flip-flops on [$net getName]"
}

# chain ends: the port buffers stay, every link between them is cut
set head [[$block findBTerm $scan_input] getNet]
while {[llength [$head getITerms]] == 1} {
    set inst [[lindex [$head getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set head [[$inst findITerm X] getNet]
}
set tail [driver_of [[$block findBTerm $scan_output] getNet]]
while {$tail ne "" && [string match sg13g2_buf_* [[[$tail getInst] getMaster] getName]]} {
    set input [[[$tail getInst] findITerm A] getNet]
    set source [driver_of $input]
    if {[llength [$input getITerms]] != 2 || $source eq ""} break
    if {![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} break
    set tail $source
}
if {$tail eq ""} {
    error "scan: $scan_output has no buffer"
}
set tail_pin [[$tail getInst] findITerm A]

set cut [list [$tail_pin getNet]]
$tail_pin disconnect
foreach {net insts} $branches {
    foreach inst $insts {
        set data [$inst findITerm SCD]
        lappend cut [$data getNet]
        $data disconnect
    }
}

# repeaters that only fed the old chain
set pruned 0
set gone [dict create]
set cut [lsort -unique $cut]
while {[llength $cut]} {
    set cut [lassign $cut net]
    if {[dict exists $gone $net] || $net eq $head || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver ne "")} continue
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![is_repeater $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend cut [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr pruned
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
}
puts "scan: $pruned repeaters of the old chain removed"

proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [expr {![string match sg13g2_tie* [[$inst getMaster] getName]]}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# The chain ends on the flip-flop with a reset that lies nearest to scan_out, so that scan_out is
# known once reset is asserted. Synchronizer stages are passed over, because their order is fixed below.
set finish [center [$block findBTerm $scan_output]]
set last_branch [lindex [dict keys $branches] end]
set last_flop ""
set best_distance inf
foreach inst [dict get $branches $last_branch] {
    if {[string match *stage\[12\]* [$inst getName]] || ![has_reset $inst]} continue
    set d [distance $finish [center $inst]]
    if {$d < $best_distance} {
        set last_flop $inst
        set best_distance $d
    }
}
if {$last_flop eq ""} {
    error "scan: no flip-flop with a reset on [$last_branch getName] to end the chain"
}
dict set branches $last_branch [lsearch -all -inline -not -exact [dict get $branches $last_branch] $last_flop]

# new order, one crossing between the clock branches
set here [center [$block findBTerm $scan_input]]
set chain {}
foreach {net insts} $branches {
    if {[llength $insts]} {
        set order [chain_order $insts $here [expr {$net eq $last_branch ? [center $last_flop] : ""}]]
        set chain [concat $chain $order]
        set here [center [lindex $order end]]
    }
}
lappend chain $last_flop

# A synchronizer's second stage follows its first, so that the first stage feeds one flip-flop only.
foreach inst $chain {
    if {![string match *stage1* [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $flop_masters} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        error "scan: no second stage behind [$inst getName]"
    }
    set chain [lsearch -all -inline -not -exact $chain $next]
    set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $next]
}

if {[lindex $chain end] ne $last_flop} {
    error "scan: the chain ends on [[lindex $chain end] getName], not on [$last_flop getName]"
}
puts "scan: the chain ends on [$last_flop getName]"

# stitch
set previous $head
set here [center [$block findBTerm $scan_input]]
set length 0
set longest 0
foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set hop [distance $here [center $inst]]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]
    set here [center $inst]
}
$tail_pin connect $previous
set length [expr {$length + [distance $here $finish]}]
puts [format "scan: one chain of %d flip-flops, %.0f um long, longest link %.0f um" \
    [llength $chain] [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}]]

# long links and the scan_en tree
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS}
check_scan_chain $scan_input $scan_output $flop_masters

report_stage_timing 6_stitch
write_db $build/6_stitch.odb
