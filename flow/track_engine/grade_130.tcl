# 130 MHz grade of the partition, over the released settings
# See the specification, section Speed grade at 130 MHz, for the paths that these settings answer.

# Port A of each bank reads 0.3 ns ahead of port B, for the read-modify-write path from A_DOUT to
# the same bank's B_DIN and for the read data into the lane registers. Port B stays on the leaf.
set port_a_clock_offset 0.3

# Hold delays of the banks' write data go on the short path from the lane registers, not on the
# write data pin that the read-modify-write path shares.
set hold_branch_pins {g_bank*.u_bank.u_sram.u_macro/B_DIN*}

# The ECO's sizing may push a neighbour aside; its nets are rerouted with the changed ones.
set eco_moved_cells_allowed 1

# The outline is the released one (1311.84 um by 1047.06 um), so the core keeps its released width
# and the utilization at the start follows from the grade's netlist, within the band.
set fixed_core_width 1302.24
