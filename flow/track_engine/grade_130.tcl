# 130 MHz grade of the partition, over the released settings
# See the specification, section Speed grade at 130 MHz, for the paths that these settings answer.

# Port A of each bank reads 0.25 to 0.38 ns ahead of port B, for the read-modify-write path from
# A_DOUT to the same bank's B_DIN and for the read data into the lane registers. Port B stays on
# the leaf.
set port_a_clock_offset {0.25 0.38}

# Hold delays of the banks' write data and lane registers go on the short paths, not on the nets
# that the read-modify-write path and the read data share.
set hold_branch_pins {g_bank*.u_bank.u_sram.u_macro/B_DIN* g_bank*.u_bank.*/D}

# The routed ECO sizes for 0.15 ns of setup, which the fill and the extraction's spread take from,
# and its sizing may push up to five neighbours aside; their nets are rerouted with the changed ones.
set eco_moved_cells_allowed 5
set eco_setup_margin 0.15

# The outline is the released one (1311.84 um by 1047.06 um), so the core keeps its released width
# and the utilization at the start follows from the grade's netlist, within the band.
set fixed_core_width 1302.24
