source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)
set corners {slow typ fast}

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_chip_modes $corners
source $::env(WIRE_RC)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is open"
    }
    return $net
}

# the loads of a net but its scan data pins, which stay on the chain
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend loads $iterm
    }
    if {![llength $loads]} {
        error "eco: [$net getName] has no load to move"
    }
    return $loads
}

# cells and net pins before the change
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
set before [cell_state]

proc pin_set {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [pin_set $net]
}

# free spares
# A spare is free while every input is on a tie cell of the spares and its outputs are open.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return 0
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::spare_tie || ![is_spare [$driver getInst]]} {
                return 0
            }
        }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] eq $::spare_tie || ![spare_free $inst]} continue
    lappend free $inst
}
puts "eco: [llength $free] free spares"

# the free spare of a kind nearest a point
proc claim {master x y} {
    global free
    set best ""
    set best_distance inf
    foreach inst $free {
        if {[[$inst getMaster] getName] ne $master} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs([um $ix] - $x) + abs([um $iy] - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free $master left"
    }
    set free [lsearch -all -inline -not -exact $free $best]
    return [list $best $best_distance]
}

set claimed {}
set tie_nets {}
proc open_spare {inst} {
    global tie_nets
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend tie_nets [$net getName]
        }
    }
}

# A claimed input leaves its tie net. An input not named stays tied low.
proc connect {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# one fix: a spare gate between a net and the loads moved onto its output
set fixes {}
proc gate_loads {fix master inputs output loads} {
    global claimed fixes
    set xs 0.0
    set ys 0.0
    foreach iterm $loads {
        lassign [pin_centre $iterm] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set x [expr {$xs / [llength $loads]}]
    set y [expr {$ys / [llength $loads]}]
    lassign [claim $master $x $y] inst distance
    open_spare $inst
    set net [odb::dbNet_create [ord::get_db_block] eco_reset_${fix}_out]
    move_loads $loads $net
    connect $inst [concat $inputs [list $output $net]]
    lappend claimed $inst
    lassign [$inst getLocation] ix iy
    set line [format "eco: %s: %s (%s) at %.1f %.1f, %.0f um from its %d loads" $fix [$inst getName] $master \
        [um $ix] [um $iy] $distance [llength $loads]]
    puts $line
    lappend fixes $line
    return $inst
}

# a source's copy for a far gate, from a spare buffer beside its driver, so that the source's own
# loads keep their delay
proc buffered {fix master net} {
    global claimed fixes
    lassign [pin_centre [driver_of $net]] x y
    lassign [claim $master $x $y] inst distance
    open_spare $inst
    set copy [odb::dbNet_create [ord::get_db_block] eco_reset_${fix}_side]
    connect $inst [list A $net X $copy]
    lappend claimed $inst
    lassign [$inst getLocation] ix iy
    set line [format "eco: %s: %s (%s) at %.1f %.1f, %.0f um from the driver of %s" $fix [$inst getName] $master \
        [um $ix] [um $iy] $distance [$net getName]]
    puts $line
    lappend fixes $line
    return $copy
}

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# the sources
# Both flops are mapped with their reset value through inverters where it is one, so the nets
# are named by what they carry: link_reset_held's Q is its complement.
set held [find_inst {u_clkrst.link_reset_held$_DFFE_PN1P_}]
set held_low [pin_net $held Q]
set request [find_inst {u_spi.u_reset_core.reset_out$_DFF_PN0_}]
set request_net [pin_net $request Q]

# a spare that ANDs a net with a side input: the nearest free AND, AND-OR or multiplexer, whose
# unused input stays tied low
proc and_gate {fix net side loads} {
    global free
    set best ""
    foreach master {sg13g2_and2_1 sg13g2_a21o_1 sg13g2_mux2_1} {
        set xs 0.0
        set ys 0.0
        foreach iterm $loads {
            lassign [pin_centre $iterm] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set x [expr {$xs / [llength $loads]}]
        set y [expr {$ys / [llength $loads]}]
        if {[catch {claim $master $x $y} found]} continue
        lassign $found inst distance
        set free [concat $free [list $inst]]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $master $inst $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no free AND for $fix"
    }
    set master [lindex $best 0]
    set pins [dict get {sg13g2_and2_1 {A B X} sg13g2_a21o_1 {A1 A2 X} sg13g2_mux2_1 {A1 S X}} $master]
    gate_loads $fix $master [list [lindex $pins 0] $net [lindex $pins 1] $side] [lindex $pins 2] $loads
}

# the nets of a reset tree: up through its buffers from one net, then down through all of them
proc tree_nets {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach branch $front {
            lappend nets $branch
            foreach iterm [$branch getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set front $next
    }
    return $nets
}

# the branch of a tree nearest a pin with room for one more load
proc nearest_branch {nets iterm fanout} {
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance inf
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] > $fanout} continue
        lassign [pin_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no branch of the tree has room for [[$iterm getInst] getName]"
    }
    return $best
}

# engine_offer: the halves' states leave the link reset's clear for the core reset's, each on the
# nearest branch of its tree with room, and take the link reset from link_reset_held at the next
# edge, through an AND on each D
set core_tree [tree_nets [pin_net [find_inst {u_event.half_taken[0]$_DFFE_PN0P_}] RESET_B]]
set state_side [buffered state sg13g2_buf_2 $held_low]
foreach name {{u_event.half_state[0][0]$_DFFE_PN0P_} {u_event.half_state[0][1]$_DFFE_PN0P_}
    {u_event.half_state[1][0]$_DFFE_PN0P_} {u_event.half_state[1][1]$_DFFE_PN0P_}
    {u_event.t0_half$_DFFE_PN0P_} {u_event.offer_half$_DFFE_PN0P_}} {
    set state [find_inst $name]
    set clear [$state findITerm RESET_B]
    set branch [nearest_branch $core_tree $clear 7]
    $clear disconnect
    $clear connect $branch
    set data [$state findITerm D]
    regsub -all {[^a-z0-9]+} [string range $name 8 end-12] _ fix
    set fix [string trim $fix _]
    and_gate state_$fix [$data getNet] $state_side [list $data]
}

# and no offer while link_reset_held stands: the offered half's ready state into the engines'
# take, forced to not ready. The gate goes on one input of the take's NOR, the offered half's state
# bit, and not on its output, which the core reset's paths into the engines and STATUS share. The
# multiplexer's A0 is taken from its group's tie-high cell.
set take [find_inst _28536_]
set ready_pin [$take findITerm B]
set ready_net [$ready_pin getNet]
set offer [gate_loads offer sg13g2_mux2_1 [list A1 $ready_net S $state_side] X [list $ready_pin]]
regexp "^(${::spare_prefix}g\[0-9\]+)_" [$offer getName] -> group
set high [find_inst ${group}_high_0]
if {[[$high findITerm L_HI] getNet] ne "NULL"} {
    error "eco: [$high getName] is taken"
}
$high setDoNotTouch 0
set high_net [odb::dbNet_create $block eco_reset_offer_high]
[$high findITerm L_HI] connect $high_net
connect $offer [list A0 $high_net]
lappend claimed $high

# drop_counter: the drop count's flag into HITS_DROPPED, gated by link_reset_held low
set dropped [find_inst {u_event.cnt_dropped$_DFF_PN0_}]
set dropped_net [pin_net $dropped Q]
set drop [and_gate drop $dropped_net $state_side [functional_loads $dropped_net]]

# released_link_valid: the output registers' not-empty, low while the core reset's request stands
# The multiplexer's A1 stays on its tie net, so the request selects a zero. The read pointer's
# load of the same net stays on it.
set present_net [pin_net [find_inst _26408_] A]
set present_loads {}
foreach {name pin} {_26307_ A_N _26408_ A _26593_ A} {
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne $present_net} {
        error "eco: $name/$pin is not on [$present_net getName]"
    }
    lappend present_loads $iterm
}
set link_side [buffered link sg13g2_buf_4 $request_net]
set link [gate_loads link sg13g2_mux2_1 [list A0 $present_net S $link_side] X $present_loads]

# A1: the divider reset low
# The flop keeps its clear. Its Q now carries out_clk_div itself, so the loads that took its
# complement from Q take it from the inverter, and so does D, which toggles the flop.
set divider [find_inst {u_out.out_clk_div$_DFF_PN1_}]
set divider_net [pin_net $divider Q]
set divider_loads [functional_loads $divider_net]
foreach iterm $divider_loads {
    if {[$iterm getInst] eq $divider} {
        error "eco: the divider's Q feeds its own D"
    }
}
set invert [gate_loads divider sg13g2_inv_1 [list A $divider_net] Y $divider_loads]
set divider_d [$divider findITerm D]
$divider_d disconnect
$divider_d connect [pin_net $invert Y]

# A tie net left without loads is removed, and its tie cell stays with an open output.
set emptied {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_spare [$driver getInst]]} continue
    if {[llength [$net getITerms]] == 1} {
        lappend emptied [$net getName]
        set tie [$driver getInst]
        $tie setDoNotTouch 0
        odb::dbNet_destroy $net
        $tie setDoNotTouch 1
    }
}

# the claimed spares are kept from change again, and so are the tie nets that stay
foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
foreach inst $claimed {
    $inst setDoNotTouch 1
}

# incremental routing of the nets whose pins changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [pin_set $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $build/reports/10_final.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/10_final.antenna.rpt

# the base layers: every cell as it was
set after [cell_state]
set changed {}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $state} {
        lappend changed "$name [dict get $after $name], was $state"
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    }
}
if {[llength $changed]} {
    error "eco: [llength $changed] cells changed, such as [lindex $changed 0]"
}

check_placement
check_macros
check_supplies {VDD VSS IOVDD IOVSS}

# Extraction drops the router's patches, so the layout is written first.
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog $build/10_final.v

dict for {corner spef} [extract_signoff_corners $build/10_final $corners] {
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner $spef
    }
}
report_chip_timing 10_final [scenes $corners]

# paths through the claimed cells
with_output_to_variable paths {
    foreach {scene side} {func_slow max func_fast min} {
        foreach inst $claimed {
            set input [dict get {sg13g2_mux2_1 S sg13g2_inv_1 A sg13g2_and2_1 B sg13g2_a21o_1 A2 sg13g2_buf_2 "" sg13g2_buf_4 "" sg13g2_tiehi ""} \
                [[$inst getMaster] getName]]
            if {$input eq ""} continue
            report_checks -path_delay $side -scenes $scene -through [get_pins [$inst getName]/$input] \
                -fields {slew cap fanout} -digits 3
        }
        report_checks -path_delay $side -scenes $scene -through [get_pins [$link getName]/A0] -fields {slew cap fanout} -digits 3
    }
}
set report [open $build/reports/eco_reset_assert.rpt w]
foreach line $fixes {
    puts $report $line
}
puts $report "eco: [llength $claimed] spares claimed, no cell added, removed or moved, [llength $rerouted] nets rerouted"
puts $report "claimed: [lsort [lmap inst $claimed { format %s=%s [$inst getName] [[$inst getMaster] getName] }]]"
puts $report "tie nets removed: [lsort $emptied]"
puts $report "rerouted: [lsort $rerouted]"
puts $report $paths
close $report
puts "eco: [llength $claimed] spares claimed, no cell added, removed or moved, [llength $rerouted] nets rerouted"
