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
