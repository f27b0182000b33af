# 130 MHz grade of the chip, over the released settings
# See the specification, section Speed grade at 130 MHz, for the paths that these settings answer.

# In shift mode core_clk reaches the camera registers through the cam_clk test multiplexer, 4.1 ns
# after the pin at the slow corner, so their hold from cam_data rests on a long chain of hold
# delays and ends at the repair's 0.02 ns. The fill then slows that clock path by about as much,
# so the tester's inputs keep 0.07 ns after the routed repair.
set tester_hold_margin 0.07

# Reset lines (specification, Reset assertion)
# The core reset reached the engines' state through a deep buffer tree, so the SPI read data missed
# its edge (rst-130-0), and so did the link reset into the truncation and partial-hit counters
# (rst-130-6). Each line takes the clears of the registers that end such paths off the tree. The
# event and track counts come from the link's own registers on the register file's reset. The
# link's pointers and drop count need none, since out_valid and the drop count are held by the
# reset's request itself. The link takes its copy of the request from the counter's next value,
# so the request's own register has no far loads and needs no line.
set reset_lines {
    engine_state {u_iter.state*/RESET_B}
    link_truncated {u_event.cnt_truncated$*/RESET_B}
    link_partial {u_event.cnt_partial$*/RESET_B}
    link_unpaired {u_event.u_pairing.unpaired$*/RESET_B}
    link_store {u_event.write_half$*/RESET_B u_event.write_address*/RESET_B u_event.write_valid$*/RESET_B}
    link_request {far:u_clkrst.link_reset_held$_DFFE_PN1P_/Q:200}
}
# link_reset_held also gates the offer, the halves' states and the drop count, which drew it 250 um from its synchronizers and put 3.0 ns of buffers between them (rst-130-7),
# so its far loads take a line. Pulling the register back beside its synchronizers instead
# (rst-130-9) put core_clk's skew at 0.814 ns. The pairing's unpaired pulse, which the link
# reset's tree reached so late that UNPAIRED missed its edge by 0.10 ns (rst-130-r19-1), takes a
# line too.
# The tree's repair after placement can hang a line behind nine or ten of the tree's own buffers
# (about 2 ns, so that PARTIAL_HITS, UNPAIRED and HITS_TRUNCATED missed their edge by up to
# 1.75 ns in rst-130-r20-1), so the roots are held. The partial-hit pulse's register, placed by its
# inputs 850 um from the count that it feeds, is pulled toward that count. Behind the held root the
# tree reached the event store's write registers through a chain of a dozen buffers, so that the
# SRAMs' enables missed by up to 0.86 ns (rst-130-r20-2), and those registers take the released
# grade's line too.
set reset_pull {
    {{u_event.cnt_partial$*} {u_spi.partial_hits\[0\]$_DFF_PN0_} 0.8}
}
set reset_line_root_hold 1

# no delayed clock on the link's read side: out_valid's hold is repaired on its data as in the
# released grade, since the core reset's clear no longer has to cross those delays
set read_side_clock_delay {}

# The routed ECO's setup repair, which keeps 0.3 ns in hand, puts hundreds of buffers beside the
# event store's write registers, and their legalization shifted 24 unchanged cells by a site
# (r18-130-4). Each is named in the log and its nets are routed again.
set eco_moved_cells_allowed 40
