source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)
set corners {slow typ fast}

read_db $build/5_dpl.odb
read_chip_libs $corners
read_constraints $::env(CHIP_SDC)
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

set block [ord::get_db_block]
set partitions [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "track_engine"} continue
    $inst getName
}]]
set srams [lmap inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set inst
}]

# landmarks
# The spine runs between the facing edges of the two partition columns, from the top of the
# south band to the top of the upper partitions. The H centre lies midway between the partition
# clock ports, and the trunk runs east just north of the SRAM row.
set clock_ports [lmap name $partitions { [$block findInst $name] findITerm core_clk }]
set port_ys [lsort -real [lmap iterm $clock_ports { lindex [pin_centre $iterm] 1 }]]
set port_xs [lsort -real -unique [lmap iterm $clock_ports { lindex [pin_centre $iterm] 0 }]]
set spine_x [expr {([lindex $port_xs 0] + [lindex $port_xs end]) / 2}]
set centre_y [expr {([lindex $port_ys 0] + [lindex $port_ys end]) / 2}]
set sram_top 0.0
foreach inst $srams {
    set sram_top [expr {max($sram_top, [um [[$inst getBBox] yMax]])}]
}
set trunk_clearance 12.0
set trunk_y [expr {$sram_top + $trunk_clearance}]

set pad [pad_of_port core_clk]
set source_net [[$pad findITerm p2c] getNet]
lassign [pin_centre [$pad findITerm p2c]] pad_x pad_y
set core_y0 [um [[$block getCoreArea] yMin]]
puts [format "clock landmarks: pad %.1f %.1f, trunk at y %.1f, spine x %.1f, H centre y %.1f" \
    $pad_x $pad_y $trunk_y $spine_x $centre_y]

# sinks of the core clock before the trunk goes in
set partition_pins {}
set mux_pins {}
set own_pins {}
foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $pad} continue
    if {$master eq "track_engine"} {
        lappend partition_pins $iterm
    } elseif {[string match u_clkrst.u_*_mux.* [$inst getName]]} {
        lappend mux_pins $iterm
    } else {
        lappend own_pins $iterm
    }
}
puts "core clock sinks: [llength $own_pins] own, [llength $partition_pins] partition ports, [llength $mux_pins] test muxes"

# trunk
# Buffers stand at a fixed step along the path from the pad up to the trunk line, east to the
# foot of the spine and north to the H centre. The last one is the H centre itself.
set trunk_master sg13g2_buf_16
set trunk_step 320.0
set south_run [build_line $source_net [list [list $pad_x [expr {$core_y0 + 4.0}]] [list $pad_x $trunk_y] \
    [list $spine_x $trunk_y]] $trunk_step $trunk_master clock_south]
set foot_net [[[lindex $south_run end] findITerm X] getNet]
set spine_run [build_line $foot_net [list [list $spine_x [expr {$trunk_y + $trunk_step}]] \
    [list $spine_x $centre_y]] $trunk_step $trunk_master clock_spine]
set centre_net [[[lindex $spine_run end] findITerm X] getNet]
set trunk_cells [concat $south_run $spine_run]
set trunk_nets [concat [list $source_net] [lmap inst $trunk_cells { [$inst findITerm X] getNet }]]
puts "trunk: [llength $trunk_cells] buffers of $trunk_master"

# H to the partition clock ports
# The centre drives one bar that reaches a tip buffer beside each partition's clock port.
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [pin_centre $iterm] x y
    set x [expr {$x < $spine_x ? $x + 8.0 : $x - 12.0}]
    set inst [add_cell $trunk_master clock_tip_$name $x $y $centre_net clock_tip_${name}_net]
    lappend trunk_cells $inst
    set net [[$inst findITerm X] getNet]
    $iterm disconnect
    $iterm connect $net
}

# chip's own sinks
# They hang on a tap at the foot of the spine, whose tree is built below and then delayed to
# meet the partitions' own latency.
set own_tap [add_cell $trunk_master clock_own_tap [expr {$spine_x + 8.0}] $trunk_y $foot_net clock_own]
set own_net [[$own_tap findITerm X] getNet]
foreach iterm $own_pins {
    $iterm disconnect
    $iterm connect $own_net
}

# spi multiplexer beside its registers
# The placer leaves the spi_clk multiplexer near its pad on the north edge, about 2 mm from the
# SPI registers by the foot of the spine. In shift mode its test line then ran up the spine and
# its tree back down, which put the spi_miso register 1.3 ns behind the mean of the port
# registers. The multiplexer is moved to the middle of its loads, and the pad reaches it by a
# buffered line.
set spi_mux [$block findInst u_clkrst.u_spi_mux.u_cell]
set spi_loads [lmap iterm [[[$spi_mux findITerm X] getNet] getITerms] {
    if {[$iterm getInst] eq $spi_mux} continue
    pin_centre $iterm
}]
set spi_x [expr {[tcl::mathop::+ {*}[lmap point $spi_loads { lindex $point 0 }]] / [llength $spi_loads]}]
set spi_y [expr {[tcl::mathop::+ {*}[lmap point $spi_loads { lindex $point 1 }]] / [llength $spi_loads]}]
$spi_mux setLocation [dbu $spi_x] [dbu $spi_y]

set spi_pad_pin [[pad_of_port spi_clk] findITerm p2c]
set spi_pad_net [$spi_pad_pin getNet]
set spi_pad_x [lindex [pin_centre $spi_pad_pin] 0]
set core_y1 [um [[$block getCoreArea] yMax]]
set spi_line [build_line $spi_pad_net [list [list $spi_pad_x [expr {$core_y1 - 4.0}]] [list $spi_pad_x $spi_y] \
    [list $spi_x $spi_y]] $trunk_step $trunk_master clock_spi_pad]
set spi_input [$spi_mux findITerm A0]
$spi_input disconnect
$spi_input connect [[[lindex $spi_line end] findITerm X] getNet]
lappend trunk_cells {*}$spi_line
puts [format "spi multiplexer at %.1f %.1f, %d buffers from its pad" $spi_x $spi_y [llength $spi_line]]

# the trunk's own wires
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setSigType CLOCK
}
detailed_placement
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}

# local trees
# cam_clk, pmt_clk and spi_clk start at their test multiplexers beside the pads. The output
# registers hang on the inverter behind the out_clk multiplexer, which also drives the pad of the
# forwarded clock.
set local_nets {}
foreach name {cam pmt spi} {
    lappend local_nets [[[$block findInst u_clkrst.u_${name}_mux.u_cell] findITerm X] getNet]
}
set out_mux [$block findInst u_clkrst.u_out_mux.u_cell]
set out_root [[$out_mux findITerm X] getNet]
set out_pad [pad_of_port out_clk]
foreach iterm [$out_root getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $out_mux || $inst eq $out_pad || [$iterm isOutputSignal]} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend local_nets [$output getNet]
        }
    }
}

# Nets behind the inverters of falling-edge registers get a tree of their own too, because the
# tree builder leaves a net behind a gate as it is.
proc nets_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_inv_* [$master getName]] && ![string match sg13g2_buf_* [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found [$output getNet] {*}[nets_behind [$output getNet]]
            }
        }
    }
    return $found
}
set branch_roots {}
foreach net [concat [list $own_net] $local_nets] {
    foreach behind [nets_behind $net] {
        lappend local_nets $behind
        lappend branch_roots [list [$behind getFirstDriverInst] $net]
    }
}
set local_nets [lsort -unique $local_nets]

# gated branches
# The register banks that load on an enable sit behind clock gates, and the tree builder leaves a
# net behind a gate as it is, so each gated net gets a tree of its own.
set gated_nets {}
foreach net [concat [list $own_net] $local_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}
puts "gated nets: [llength $gated_nets]"

# clock tree
# Liberty's fanout limit of 8 binds the clock buffers too, so the leaf clusters are kept at 8 sinks,
# driven by buf_4, which such a cluster needs no more than. CTS_ARGS from the tools' make include
# adds the options that bound the skew of the router's own tree builder, which otherwise spends
# skew on timing.
# The gated nets get their trees first. Only then does the second pass see the delay behind each
# gate and balance the gated registers against the rest of their clock.
set tree_nets [lsort -unique [lmap net [concat [list $own_net] $local_nets] { $net getName }]]
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
puts "tree nets: $tree_nets"
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -sink_clustering_size 8 \
    -distance_between_buffers 200 -sink_clustering_buffer sg13g2_buf_4 -apply_ndr none {*}$tree_args
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -distance_between_buffers 200 \
    -sink_clustering_buffer sg13g2_buf_4 -apply_ndr none {*}$tree_args
set_propagated_clock [all_clocks]

# falling-edge branches
# The tree builder hangs the inverter of a falling-edge group on a leaf of its clock, and the
# pads pass a falling edge some 0.6 ns later than a rising one at the slow corner. Each such
# inverter is moved back to the root of its tree, so that both groups of port registers see
# about the same latency.
foreach branch $branch_roots {
    lassign $branch inverter root
    set input [$inverter findITerm A]
    $input disconnect
    $input connect $root
    puts "falling-edge branch: [$inverter getName] on [$root getName]"
}
estimate_parasitics -placement

# pmt_clk edge balance
# The falling-edge capture registers of pmt_clk sit about 1.1 ns behind the rising ones, most of
# it in the pad's slow falling edge with its pin load. Delay cells go in front of the rising
# group's tree until the gap counted from the port is 0.3 ns.
set pmt_root [[[$block findInst u_clkrst.u_pmt_mux.u_cell] findITerm X] getNet]
set pmt_inverters [lmap branch $branch_roots {
    if {[lindex $branch 1] ne $pmt_root} continue
    lindex $branch 0
}]
set pmt_tree_input {}
foreach iterm [$pmt_root getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $pmt_inverters [$iterm getInst]] < 0} {
        lappend pmt_tree_input $iterm
    }
}
if {[llength $pmt_tree_input] != 1 || [llength $pmt_inverters] != 1} {
    error "pmt_clk tree: expected one rising root and one falling branch, found [llength $pmt_tree_input] and [llength $pmt_inverters]"
}
set pmt_pins [get_pins -of_objects [all_registers -clock pmt_clk] -filter "is_clock == 1"]
set pmt_half_period [expr {[get_property [get_clocks pmt_clk] period] / 2}]
set pmt_pad_pin [get_pins [[pad_of_port pmt_clk] getName]/p2c]

proc edge_gap {pins half_period} {
    set rising {}
    set falling {}
    foreach pin $pins {
        set rise [pin_latency $pin max]
        set fall [get_property $pin arrival_max_fall]
        if {$rise > $fall} {
            lappend falling [expr {$rise - $half_period}]
        } else {
            lappend rising $rise
        }
    }
    expr {[tcl::mathop::+ {*}$falling] / [llength $falling] - [tcl::mathop::+ {*}$rising] / [llength $rising]}
}

set pmt_port_net [get_nets -of_objects [get_ports pmt_clk]]
set_load $::pad_pin_load $pmt_port_net
set pmt_pad_share [expr {[get_property $pmt_pad_pin arrival_max_fall] - $pmt_half_period \
    - [get_property $pmt_pad_pin arrival_max_rise]}]
set pmt_cells {}
for {set step 0} {$step < 16} {incr step} {
    set gap [expr {[edge_gap $pmt_pins $pmt_half_period] - 0.3}]
    if {$gap < 0.05} break
    set master [expr {$gap > 0.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    lappend pmt_cells [insert_before [lindex $pmt_tree_input 0] $master clock_pmt_edge_$step]
    estimate_parasitics -placement
}
set_load 0 $pmt_port_net
puts [format "pmt_clk edges: %d cells, pad share %.3f ns, gap %.3f ns beyond 0.3 ns" \
    [llength $pmt_cells] $pmt_pad_share $gap]

# balance of the chip's sinks against the partitions
# A partition's registers see their port's arrival plus the partition's own latency, which its
# timing view holds as the fastest clock-to-output arc less a register's clock-to-output.
set own_clock_pins [get_pins [lmap iterm $own_pins {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]]
set partition_latency [partition_latency [lindex $partitions 0]]

proc partition_arrival {} {
    global partitions partition_latency
    set sum 0.0
    foreach name $partitions {
        set sum [expr {$sum + [pin_latency [get_pins $name/core_clk] max]}]
    }
    expr {$sum / [llength $partitions] + $partition_latency}
}

# Delay cells go in front of the own tap one at a time until the mean arrival of the chip's
# sinks reaches that of the partitions' registers.
set balance_master sg13g2_buf_4
set balance_cells {}
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {[partition_arrival] - [mean_latency $own_clock_pins]}]
    if {$gap < 0.06} break
    lappend balance_cells [insert_before [$own_tap findITerm A] $balance_master clock_balance_$step]
    estimate_parasitics -placement
}
puts [format "own tap: %d cells of %s, gap %.3f ns" [llength $balance_cells] $balance_master $gap]

# test clock lines
# In shift mode every local tree takes core_clk through its multiplexer. Each multiplexer is fed
# by its own buffered line from the foot of the spine, ahead of the balance cells, so that a
# local tree ends near the own tree's leaves even behind the long line to the north end. This
# keeps the shift hold repair small and the shift port skew near 3% of the period.
set test_cells {}
set test_root $foot_net
lassign [pin_centre [$own_tap findITerm A]] tap_x tap_y
foreach iterm $mux_pins {
    lassign [pin_centre $iterm] mux_x mux_y
    set name [lindex [split [[$iterm getInst] getName] .] 1]
    set line [build_line $test_root [list [list $tap_x [expr {$tap_y + 8.0}]] [list $mux_x $tap_y] \
        [list $mux_x $mux_y]] $trunk_step $trunk_master clock_test_$name]
    $iterm disconnect
    $iterm connect [[[lindex $line end] findITerm X] getNet]
    lappend test_cells {*}$line
}
puts "test lines: [llength $test_cells] buffers to [llength $mux_pins] multiplexers"

# shift arrival of the SPI registers
# Their local tree takes core_clk in shift mode from its test line, so it leads the own tree's
# leaves by however deep the own tree comes out, and the SPI registers set the port skew of shift
# mode. spi_test_cells delay cells go in front of the multiplexer's test input, which only shift
# mode uses.
for {set step 0} {$step < $spi_test_cells} {incr step} {
    lappend test_cells [insert_before [$spi_mux findITerm A1] $balance_master clock_spi_test_$step]
}
if {$spi_test_cells} {
    puts "spi test input: $spi_test_cells cells of $balance_master"
}

# forwarded clock
# The receiver samples out_data against out_clk at its pin. The data leave registers on the
# falling edge behind the out_clk tree, while the pad clock comes straight from the multiplexer,
# so delay cells go in front of the out_clk pad until setup at the slow corner keeps the set
# margin. Hold has 7.5 ns of margin by construction and is watched at the fast corner.
set ::clock_tree_built 1
define_chip_scenes $corners
read_mode_constraints
pad_pin_loads
estimate_parasitics -placement

set link_outputs [get_ports {out_data[*] out_valid}]
set link_setup_target 1.5
set link_hold_floor 2.0
set forward_master sg13g2_dlygate4sd3_1
set forward_cells {}
set out_pad_pin [$out_pad findITerm c2p]
for {set step 0} {$step < 20} {incr step} {
    set setup [path_slack func_slow max $link_outputs]
    set hold [path_slack func_fast min $link_outputs]
    puts [format "forwarded clock: %d cells, setup %.3f ns (slow), hold %.3f ns (fast)" \
        [llength $forward_cells] $setup $hold]
    if {$setup >= $link_setup_target || $hold < $link_hold_floor} break
    lappend forward_cells [insert_before $out_pad_pin $forward_master clock_forward_$step]
    estimate_parasitics -placement
}
detailed_placement
set read_side_cells {}
if {[llength $read_side_clock_delay]} {
    source [file dirname [info script]]/reset_lines.tcl
    set read_side_cells [delay_clock_pins {*}$read_side_clock_delay read_side_delay]
    detailed_placement
    estimate_parasitics -placement
}
foreach inst [concat $balance_cells $pmt_cells $test_cells $forward_cells $read_side_cells] {
    set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
report_chip_timing 6_cts_tree [scenes $corners]

# repair
# Hold keeps 0.1 ns in hand, which the SRAMs' hold checks need at sign-off. Setup keeps 0.3 ns
# against the routes to come.
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3

detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS IOVDD IOVSS}

estimate_parasitics -placement
report_chip_timing 6_cts [scenes $corners]
write_db $build/6_cts.odb
