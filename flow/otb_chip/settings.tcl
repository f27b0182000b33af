# floorplan
set utilization 0.52
set utilization_band {0.51 0.53}
# The outline is frozen at 3453 um, so the core is the largest that it holds with the ring, and the
# own region's starting utilization follows from the netlist.
set fixed_die_side 3453.0
set utilization_max 0.60
set released_die_side 3453.0
# The core is sized by area. Its width less two partitions is the spine, and its height less
# two partitions and their channel is the south band. Pad nets reach the band through the gap
# between the ring and the core, so the partitions stand on the core's edges.
set spine_min 100.0
set channel_height 11.34
set channel_max 40.0
set routing_margin 0.0
set band_logic_min 100.0
set ring_gap 40.0
set pad_pitch 90.0
set camera_corner 280.0
set sram_row_gap 24.0
set sram_halo 4.0
set signal_layers Metal2-Metal5

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# spare cells
set spare_prefix chip_spare_
set spare_units {u_spi.* u_iter.* u_event.* u_hit.* u_pmt.* u_out.*}

# power grid
# The ring's north and south sides are TopMetal2 lines of 12 um, which run side by side for the
# whole core, so they stand 5.0 um apart (SG13G2 layout rules, TopMetal2, TM2.bR). The ring then
# ends 33 um beyond the core, inside the 40 um gap to the pads.
set ring_width 12.0
set ring_spacing 5.0
set strap_pitch 60.0
set top1_width 6.0
set top2_width 10.0
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# placement
# paths named in the stage reports
set named_paths {
    "peak exchange" to {u_iter.u_exchange.*/D}
    "partition peaks" from {u_track*/peak_*}
    "hit broadcast" to {u_track*/hit_*}
    "event store read" from {u_event.u_store*.u_macro/A_DOUT*}
    "PMT window read" from {u_pmt.u_window.u_macro/A_DOUT*}
}
set place_density 0.6
set region_utilization 0.5
set report_slack_margin 0.5

# reset lines
# reset_lines: name and clear pins of each line from a reset tree's root, built after placement
# reset_pull: a list of cells, target cell and share of the way they are moved toward it before legalization
# The link reset's tree reached the truncation pulse's clear so late that HITS_TRUNCATED missed its
# edge by 0.30 ns (rst-r18-1), the core reset's tree reached the controller's state so late that
# the STATUS read missed by 0.80 ns (rst-r18-2), and the link reset's tree reached the event
# store's write registers so late that the SRAMs' enables missed by 0.98 ns (rst-r18-4), so those
# registers take lines off the trees.
set reset_lines {
    engine_state {u_iter.state*/RESET_B}
    link_truncated {u_event.cnt_truncated$*/RESET_B}
    link_partial {u_event.cnt_partial$*/RESET_B}
    link_store {u_event.write_half$*/RESET_B u_event.write_address*/RESET_B u_event.write_valid$*/RESET_B}
}
set reset_line_step 350.0
set reset_line_cell sg13g2_buf_8
set reset_pull {}
# reset_line_root_hold: a buffer of reset_line_root_cell takes each root's tree loads, the root net is held,
# and each line starts at its root
set reset_line_root_hold 0
set reset_line_root_cell sg13g2_buf_8

# spi_test_cells: delay cells in front of the SPI multiplexer's test input, which only shift mode uses
# In shift mode the SPI registers take core_clk from the foot of the spine through that input, ahead
# of the own tree, so they lead the mean of the port registers by however deep the own tree comes
# out: 1.27 ns at the slow corner on the 130 MHz grade's r20-130-3 and on the product's r21-1, over
# the port skew limit of 1.2 ns (sign-off's clocks check). Six cells of about 0.11 ns bring the SPI
# registers about 0.7 ns later (0.567 ns of port skew on r20-130-6). The flow's timer, read with
# test_mode held at 1 at that stage, showed no such lead.
set spi_test_cells 6

# fixes of a faster grade, off here
# tester_hold_margin: hold slack that the routed ECO keeps at the ends of the tester's inputs
set tester_hold_ports {cam_* pmt_* spi_clk spi_cs_n spi_mosi scan_in*}
set tester_hold_margin 0.0
set hold_branch_cell sg13g2_dlygate4sd1_1
# unchanged cells that the routed ECO's legalization may shift by a site, each routed again
set eco_moved_cells_allowed 5
# read_side_clock_delay: clock pins, cell and count of a delay on the clock of the link's core_clk
# registers that out_valid reads, off here
set read_side_clock_delay {}

# speed grade
# A grade other than the released one takes its own settings over these, from grade_GRADE.tcl.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
