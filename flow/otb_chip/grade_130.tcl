# 130 MHz grade of the chip, over the released settings
# See the specification, section Speed grade at 130 MHz, for the paths that these settings answer.

# The die is the released one, 3453 um square, so the core is the largest that it holds with the
# ring, and the own region's utilization at the start follows from the grade's netlist.
set fixed_die_side 3453.0

# In shift mode core_clk reaches the camera registers through the cam_clk test multiplexer, 4.1 ns
# after the pin at the slow corner, so their hold from cam_data rests on a long chain of hold
# delays and ends at the repair's 0.02 ns. The fill then slows that clock path by about as much,
# so the tester's inputs keep 0.07 ns after the routed repair.
set tester_hold_margin 0.07

# Reset lines (specification, Reset assertion)
# The core reset reached the link's pointers through about twenty small buffers, 5.0 ns from its
# synchronizer, and out_valid missed the next falling edge of out_clk by 3.21 ns (rst-130-0). Each
# line takes the clears of the registers that end such paths off the tree: the link's pointers
# (out_valid), the engines' state (the SPI read data) and count pulses (the event and track
# counters) on the core reset, and the link's drop and truncation pulses (their counters) on the
# link reset.
set reset_lines {
    link_pointers {u_out.read_pointer*/RESET_B u_out.published_pointer*/RESET_B}
    engine_state {u_iter.state*/RESET_B}
    engine_counts {u_iter.cnt_event$*/RESET_B u_iter.cnt_track$*/RESET_B}
    link_dropped {u_event.cnt_dropped$*/RESET_B}
    link_truncated {u_event.cnt_truncated$*/RESET_B}
}
# the pointers halfway toward out_valid, so that the empty compare and out_valid's hold delays span
# less wire
set reset_pull {{u_out.read_pointer* u_out.published_pointer*} u_out.out_valid* 0.5}

# The link's read side: published_pointer and output_hold change only at core_clk edges at which
# out_clk rises, and out_valid takes them at out_clk's next fall, whose clock arrives about 1.8 ns
# after core_clk's at the slow corner. Hold repair met the same-edge check with about 30 delay
# buffers ahead of out_valid, which the core reset's clear then crosses too (3.5 ns). Their clock
# is delayed instead, so that the hold is met by the launch.
set read_side_clock_delay {{u_out.published_pointer*/CLK u_out.output_hold*/CLK} sg13g2_dlygate4sd3_1 3}

# The reset lines' cells and the tester's branch delays stand among the ECO's new cells, and their
# legalization shifted 8 unchanged cells by a site in a layout with one line more (runs record
# Reset assertion, attempt 3).
set eco_moved_cells_allowed 10
