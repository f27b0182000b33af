# 130 MHz grade of the chip, over the released settings
# See the specification, section Speed grade at 130 MHz, for the paths that these settings answer.

# The die is the released one, 3453 um square, so the core is the largest that it holds with the
# ring, and the own region's utilization at the start follows from the grade's netlist.
set fixed_die_side 3453.0
