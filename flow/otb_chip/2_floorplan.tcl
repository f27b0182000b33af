source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl

read_physical_views
read_timing_views
read_verilog $::env(CHIP_NETLIST)
link_design otb_chip
read_constraints $::env(CHIP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# sizes by query
set partition_master [$db findMaster track_engine]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set sram_area 0.0
set cell_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {![$master isCore]} continue

    # count every flip-flop at the area of its scan twin, which replaces it after the floorplan
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}

# core size
# The own region (core less the partition outlines) holds the chip's cells and SRAMs at the set
# utilization, which fixes a square core. It must also hold two partitions and the spine across,
# and the south band's SRAM row, two partitions and their channel up.
set site_width 0.48
set row_height 3.78

set own_area_needed [expr {($cell_area + $sram_area) / $utilization}]
set width_needed [expr {2 * $routing_margin + 2 * $partition_width + $spine_min}]
set sram_height_max 0.0
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    set sram_height_max [expr {max($sram_height_max, [um [[$db findMaster $name] getHeight]])}]
}
set height_needed [expr {$sram_height_max + $band_logic_min + 2 * $partition_height \
    + $channel_height + $routing_margin}]
set area_side [expr {sqrt($own_area_needed + 4 * $partition_width * $partition_height)}]
set core_side [expr {max($width_needed, $height_needed, $area_side)}]

# the width beyond two partitions is the spine
set core_width [snap_up $core_side $site_width]
set core_height [snap_up $core_side $row_height]

# A grade with a fixed outline takes the largest core that the released die holds with its ring,
# and its own region's utilization must then stay in the band.
if {$fixed_die_side > 0} {
    set ring [expr {70.0 + 70.0 + 180.0 + $ring_gap}]
    set room [expr {$fixed_die_side - $ring - max([snap_up $ring $site_width], [snap_up $ring $row_height])}]
    set core_width [expr {floor($room / $site_width + 1e-9) * $site_width}]
    set core_height [expr {floor($room / $row_height + 1e-9) * $row_height}]
    set own_region [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
    set start [expr {($cell_area + $sram_area) / $own_region}]
    puts [format "floorplan: fixed die %.0f um, core %.2f x %.2f um, own region utilization %.1f%%" \
        $fixed_die_side $core_width $core_height [expr {100 * $start}]]
    if {$start < [lindex $utilization_band 0] || $start > [lindex $utilization_band 1]} {
        error [format "floorplan: own region utilization %.1f%% in the fixed outline is outside the band" [expr {100 * $start}]]
    }
}

# die and pad ring
set seal_ring 70.0
set bond_pad 70.0
set pad_height 180.0
set ring_depth [expr {$seal_ring + $bond_pad + $pad_height + $ring_gap}]
set core_x0 [snap_up $ring_depth $site_width]
set core_y0 [snap_up $ring_depth $row_height]
set die_side [expr {ceil(max($core_x0 + $core_width, $core_y0 + $core_height) + $ring_depth)}]
set core_x0 [snap_up [expr {($die_side - $core_width) / 2}] $site_width]
set core_y0 [snap_up [expr {($die_side - $core_height) / 2}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# The outline is frozen from release 1.2 on, so a netlist that would size it otherwise stops here.
if {$die_side != $released_die_side} {
    error [format "floorplan: the cells size the die at %.0f um, and the released outline is %.0f um" $die_side $released_die_side]
}

initialize_floorplan -die_area "0 0 $die_side $die_side" \
    -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site CoreSite

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# pads by port
set pad_of_port [dict create]
set supply_pads [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_IOPad* [$master getName]]} continue
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL"} {
        dict lappend supply_pads [$master getName] [$inst getName]
        continue
    }
    set net [$pad_pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "pad [$inst getName] reaches no single port"
    }
    dict set pad_of_port [[lindex [$net getBTerms] 0] getName] [$inst getName]
}

proc ports_matching {pattern} {
    upvar pad_of_port pad_of_port
    set names [lsort -dictionary [dict keys $pad_of_port $pattern]]
    if {![llength $names]} {
        error "no pad for ports $pattern"
    }
    lmap name $names { dict get $pad_of_port $name }
}

# Each side gets one core and one I/O supply pair. A pad whose name holds a side goes there,
# and the others fill the remaining sides in order.
set sides {west south east north}
foreach kind {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    set names [lsort -dictionary [dict get $supply_pads $kind]]
    if {[llength $names] != 4} {
        error "[llength $names] of $kind, where each side takes one"
    }
    set unassigned {}
    foreach side $sides {
        set named [lsearch -inline $names *$side*]
        if {$named eq ""} {
            lappend unassigned $side
            continue
        }
        dict set supply $side $kind $named
        set names [lsearch -all -inline -exact -not $names $named]
    }
    foreach side $unassigned {
        set names [lassign $names name]
        dict set supply $side $kind $name
    }
}

# pad order
# Signal pads run from the south or west end of their side at a 90 um pitch, so that an I/O
# filler stands between every two pads. Camera pads put cam_clk amid the data.
set ring_start [expr {$seal_ring + $bond_pad + $pad_height}]
set side_length [expr {$die_side - 2 * $ring_start}]

set camera [concat [ports_matching {cam_data\[[0-7]\]}] [ports_matching cam_clk] \
    [ports_matching cam_frame] [ports_matching {cam_data\[[89]\]}] \
    [ports_matching {cam_data\[1[0-5]\]}]]
set pmt [concat [ports_matching core_clk] [ports_matching {pmt_data\[[0-5]\]}] \
    [ports_matching pmt_clk] [ports_matching pmt_frame] [ports_matching {pmt_data\[[6-9]\]}] \
    [ports_matching {pmt_data\[1[01]\]}]]
set output [concat [ports_matching {out_data\[[0-7]\]}] [ports_matching out_clk] \
    [ports_matching out_valid] [ports_matching {out_data\[[89]\]}] \
    [ports_matching {out_data\[1[0-5]\]}]]
set north [concat [ports_matching {scan_in*}] [ports_matching scan_en] \
    [ports_matching test_mode] [ports_matching rst_n] [ports_matching spi_clk] \
    [ports_matching spi_cs_n] [ports_matching spi_mosi] [ports_matching spi_miso] \
    [ports_matching {scan_out*}]]

# place_pad takes the pad centre along the row, counted from the die corner
proc place_run {row names first pitch} {
    set centre $first
    foreach name $names {
        place_pad -row $row -location $centre $name
        set centre [expr {$centre + $pitch}]
    }
}

# The first pad leaves a filler's room after the corner. The supply pairs take the free north
# part of the west and east sides and the free east part of the south side.
set pad_width 80.0
set first_slot [expr {$ring_start + 20.0 + $pad_width / 2}]
set core_pair_at [expr {$ring_start + 0.72 * $side_length}]
set io_pair_at [expr {$ring_start + 0.88 * $side_length}]

# the platform's pad LEF has no corner site, so one is made to the corner cell's size
make_fake_io_site -name pad_corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset [expr {$seal_ring + $bond_pad}]

place_run IO_WEST $camera $first_slot $pad_pitch
place_run IO_SOUTH $pmt $first_slot $pad_pitch
place_run IO_EAST $output $first_slot $pad_pitch
foreach {row side} {IO_WEST west IO_SOUTH south IO_EAST east} {
    place_run $row [list [dict get $supply $side sg13g2_IOPadVdd] \
        [dict get $supply $side sg13g2_IOPadVss]] $core_pair_at $pad_pitch
    place_run $row [list [dict get $supply $side sg13g2_IOPadIOVdd] \
        [dict get $supply $side sg13g2_IOPadIOVss]] $io_pair_at $pad_pitch
}

# the north pads sit over the spine, where the SPI logic ends, with the supplies to either side
set north_first [expr {$die_side / 2 - ([llength $north] - 1) * $pad_pitch / 2}]
place_run IO_NORTH $north $north_first $pad_pitch
place_run IO_NORTH [list [dict get $supply north sg13g2_IOPadVdd] \
    [dict get $supply north sg13g2_IOPadVss]] [expr {$ring_start + 0.1 * $side_length}] $pad_pitch
place_run IO_NORTH [list [dict get $supply north sg13g2_IOPadIOVdd] \
    [dict get $supply north sg13g2_IOPadIOVss]] [expr {$ring_start + 0.85 * $side_length}] $pad_pitch

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_names [concat [dict values $pad_of_port] {*}[dict values $supply_pads]]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $pad_names
remove_io_rows

# partitions
# Partitions 0 and 2 stand west of the spine and 1 and 3 east of it, with every partition's
# ports facing the spine. The columns are R0 and MY as the abstract's port edge requires: with
# its ports on the east edge the west column is R0, with them on the west edge it is MY.
set pin_x 0.0
set pin_count 0
foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set pin_x [expr {$pin_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
            incr pin_count
        }
    }
}
if {[um [expr {$pin_x / $pin_count}]] > $partition_width / 2} {
    set west_orient R0
    set east_orient MY
    set port_edge east
} else {
    set west_orient MY
    set east_orient R0
    set port_edge west
}

set band_top [expr {$core_y1 - $routing_margin - 2 * $partition_height - $channel_height}]
set band_top [expr {$core_y0 + floor(($band_top - $core_y0) / $row_height + 1e-9) * $row_height}]
set upper_y [snap_up [expr {$band_top + $partition_height + $channel_height}] $row_height]
set channel_height [expr {$upper_y - $band_top - $partition_height}]
set west_x [expr {$core_x0 + $routing_margin}]
set east_x [expr {$core_x1 - $routing_margin - $partition_width}]

foreach {name x y orient} [list \
    u_track0 $west_x $band_top $west_orient \
    u_track2 $west_x $upper_y $west_orient \
    u_track1 $east_x $band_top $east_orient \
    u_track3 $east_x $upper_y $east_orient] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# SRAM row
# The SRAMs stand flush with the south core edge, flipped so that their pins face north. The
# window buffer is first from the west, after the camera corner, with the two store halves east
# of it and the output link corner last.
set window {}
set stores {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_* $master]} {
        lappend window [$inst getName]
    } elseif {[string match RM_IHPSG13_1P_* $master]} {
        lappend stores [$inst getName]
    }
}
set sram_x [snap_up [expr {$core_x0 + $camera_corner}] $site_width]
foreach name [concat $window [lsort -dictionary $stores]] {
    place_macro -macro_name $name -location [list $sram_x $core_y0] -orientation MX -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set sram_x [snap_up [expr {$sram_x + [um [[$inst getMaster] getWidth]] + $sram_row_gap}] \
        $site_width]
}

# rows
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# routing margins
# Keep cells out of the margins between the core edge and the partitions and out of the
# channels between them, so that pad nets reach the south band on a clear path.
proc block_cells {x0 y0 x1 y1} {
    if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} {
        return
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
    odb::dbBlockage_create [ord::get_db_block] {*}$box
}
block_cells $core_x0 $band_top $west_x $core_y1
block_cells [expr {$east_x + $partition_width}] $band_top $core_x1 $core_y1
block_cells $west_x [expr {$upper_y + $partition_height}] [expr {$west_x + $partition_width}] $core_y1
block_cells $east_x [expr {$upper_y + $partition_height}] [expr {$east_x + $partition_width}] $core_y1
block_cells $west_x [expr {$band_top + $partition_height}] [expr {$west_x + $partition_width}] $upper_y
block_cells $east_x [expr {$band_top + $partition_height}] [expr {$east_x + $partition_width}] $upper_y

# figures
set own_area [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
set spine_width [expr {$east_x - $west_x - $partition_width}]
set report [open $::env(CHIP_BUILD)/reports/floorplan.txt w]
foreach {label value} [list \
    die_side_um $die_side \
    core_width_um $core_width \
    core_height_um $core_height \
    core_origin_um [format "%.2f %.2f" $core_x0 $core_y0] \
    partition_um "$partition_width $partition_height" \
    spine_width_um [format %.2f $spine_width] \
    partition_port_edge_r0 $port_edge \
    west_column $west_orient \
    east_column $east_orient \
    channel_um [format %.2f $channel_height] \
    routing_margin_um $routing_margin \
    south_band_height_um [format %.2f [expr {$band_top - $core_y0}]] \
    spine_um2 [format %.0f [expr {$spine_width * ($core_y1 - $band_top)}]] \
    south_band_um2 [format %.0f [expr {$core_width * ($band_top - $core_y0)}]] \
    cells $cell_count \
    flops $flop_count \
    cell_area_scan_um2 [format %.0f $cell_area] \
    sram_area_um2 [format %.0f $sram_area] \
    own_region_um2 [format %.0f $own_area] \
    own_utilization_pct [format %.1f [expr {100 * ($cell_area + $sram_area) / $own_area}]] \
    width_needed_um [format %.1f $width_needed] \
    height_needed_um [format %.1f $height_needed] \
    area_side_um [format %.1f $area_side]] {
    puts $report "$label $value"
    puts "$label $value"
}
close $report

write_stage 2_floorplan
