source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
set build $::env(CHIP_BUILD)
set corners {slow typ fast}

read_chip_backend 6_cts $corners
pad_pin_loads
set_dont_use $::env(DONT_USE)

# partition antennas
# The abstract shows a partition's pins alone, while the kit's antenna rules take the chip's wire
# and the wire inside the partition together. A diode therefore stands beside each partition
# input, on the spine side of the pin, and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "track_engine"} continue
    set inst
}]
set spine_x 0.0
foreach inst $partitions {
    set spine_x [expr {$spine_x + [lindex [pin_centre [$inst findITerm core_clk]] 0] / [llength $partitions]}]
}

set diode_count 0
proc add_diode {net x y} {
    global block diode diode_count
    set inst [odb::dbInst_create $block $diode partition_diode_$diode_count]
    incr diode_count
    [$inst findITerm A] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

set inputs 0
set gates 0
foreach partition $partitions {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [pin_centre $iterm] x y
            add_diode $net [expr {$x < $spine_x ? $x + 4.0 : $x - 6.0}] $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $partition || ![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] getType] ne "CORE"} continue
                add_diode $net {*}[pin_centre $load]
                incr gates
            }
        }
    }
}
puts "partition diodes: $inputs at inputs, $gates at driven gates"
detailed_placement
global_connect

# capacity
# Metal2 and Metal3 are kept light because crowding them slows the detailed router most.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/reports/7_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_chip_timing 7_grt_routes [scenes $corners]

# repair on the routes
global_route -start_incremental
# The extraction reads about a tenth more load on long south band nets than the route estimate,
# which put an SRAM output over its pin limit, so repair keeps that much in hand. Timing repair
# can hang a far buffer on such a pin again, so the design repair follows it once more.
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1
repair_design -cap_margin 15 -slew_margin 10
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/7_grt.antenna.rpt

estimate_parasitics -global_routing
report_chip_timing 7_grt [scenes $corners]
report_named_paths $build/reports/7_grt.paths.rpt $named_paths func_slow

# Detailed routing is started only near timing, since repair on the final wires gains little.
# Port paths are left out of the gate, because their budgets count from the mean clock arrival,
# which the router's timer takes in another way than sign-off does.
set setup_floor -0.4
set paths [find_timing_paths -path_delay max -scenes func_slow -from [all_registers] -to [all_registers] \
    -group_path_count 1]
set setup_slack [get_property [lindex $paths 0] slack]
puts [format "grt: register setup slack at the slow corner %.3f ns" $setup_slack]
if {$setup_slack < $setup_floor} {
    error [format "grt: setup slack at the slow corner is %.3f ns, below %.1f ns" $setup_slack $setup_floor]
}
write_db $build/7_grt.odb
