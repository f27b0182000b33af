source flow/track_engine/settings.tcl
source flow/common/stage.tcl
set build $::env(TE_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_views
read_verilog $build/1_synth.v
link_design track_engine
read_constraints $::env(TE_SDC)
check_constrained

# area, with every flip-flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set bank_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $bank_master} {
        lappend banks [$inst getName]
        set bank_area [expr {$bank_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $banks] != 4} {
    error "floorplan: expected 4 banks of $bank_master, found [llength $banks]"
}
set banks [lsort -dictionary $banks]

# core: four banks and two lane channels tall, width from the utilization
set bank [$db findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
        set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
    }
}
set core_height [expr {ceil((4 * $bank_height + 2 * $lane_channel + $pair_gap) / $row_height) * $row_height}]
set core_width [expr {round(($cell_area + $bank_area) / $utilization / $core_height / $site_width) * $site_width}]
# A grade with a fixed outline takes the released core width; its utilization must stay in the band.
if {$fixed_core_width > 0} {
    set core_width $fixed_core_width
    set start [expr {($cell_area + $bank_area) / $core_width / $core_height}]
    if {$start < [lindex $utilization_band 0] || $start > [lindex $utilization_band 1]} {
        error [format "floorplan: utilization %.1f%% in the fixed outline is outside the band" [expr {100 * $start}]]
    }
}
if {$core_width < $bank_width + 2 * $bank_halo} {
    error "floorplan: a core of [format %.2f $core_width] um is narrower than a bank"
}
lassign $core_margin margin_x margin_y
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
initialize_floorplan -die_area $die -core_area $core -site $site
puts [format "floorplan: cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $bank_area $core_width $core_height [lindex $die 2] [lindex $die 3] \
    [expr {100 * ($cell_area + $bank_area) / $core_width / $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# banks: one column on the outer edge, each pair facing its lane channel
# Every signal pin of a bank lies on its south edge, so bank 0 (R0) stands above bank 1 (MX)
# with lane channel 0 between them, and bank 2 above bank 3 likewise. The rounding of the core
# height goes to the gap between the pairs.
lassign $core core_left core_bottom core_right core_top
set bank_x [expr {$spine_edge eq "east" ? $core_left : $core_right - $bank_width}]
set low_pair [expr {$core_bottom + $bank_height + $lane_channel}]
set high_pair [expr {$core_top - 2 * $bank_height - $lane_channel}]
set places [list \
    [list $bank_x [expr {$core_top - $bank_height}] R0] \
    [list $bank_x $high_pair MX] \
    [list $bank_x $low_pair R0] \
    [list $bank_x $core_bottom MX]]
foreach name $banks place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
check_macros

# keep-outs around the banks
foreach name $banks {
    set box [[$block findInst $name] getBBox]
    set left [expr {max($core_left, [$box xMin] / double($dbu) - $bank_halo)}]
    set bottom [expr {max($core_bottom, [$box yMin] / double($dbu) - $bank_halo)}]
    set right [expr {min($core_right, [$box xMax] / double($dbu) + $bank_halo)}]
    set top [expr {min($core_top, [$box yMax] / double($dbu) + $bank_halo)}]
    create_blockage -region [list $left $bottom $right $top] -inst $name
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# ports on the spine edge, in the order of the spine, centred on the core
set band_bottom $core_bottom
set band_top $core_top
set groups {
    run part_id* cmd_valid cmd_code* hit_valid hit_op* hit_x* hit_y* hit_index*
    road_valid road_angle* road_radius* cfg_road_width*
    core_clk rst_n
    peak_valid peak_votes* peak_angle* peak_radius* mark_valid mark_index* idle
    test_mode scan_en scan_in scan_out
}
set ports {}
foreach pattern $groups {
    foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
        if {$port ni $ports} {
            lappend ports $port
        }
    }
}
if {[llength $ports] != [llength [get_ports *]]} {
    error "floorplan: the pin order leaves out ports"
}
set clock_index [lsearch -exact $ports core_clk]
set middle [expr {round(($band_bottom + $band_top) / 2 / 0.42) * 0.42}]
set top_pin [expr {$middle + $clock_index * $pin_pitch}]
if {$top_pin > $band_top || $top_pin - ([llength $ports] - 1) * $pin_pitch < $band_bottom} {
    error "floorplan: the ports do not fit the logic band"
}
set die_box [ord::get_die_area]
set pin_x [expr {$spine_edge eq "east" ? [lindex $die_box 2] : [lindex $die_box 0]}]
foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $top_pin] -force_to_die_boundary
    set top_pin [expr {$top_pin - $pin_pitch}]
}

write_db $build/2_floorplan.odb
