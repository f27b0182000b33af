# TopMetal2 space beside wide lines, the recommended rule TM2.bR of the SG13G2 layout rules
# (TopMetal2): at least 5.0 um beside a line wider than 5.0 um, where the two run side by side over
# more than 50.0 um, outside inductor regions.
#
# Variables: input (GDS), top_cell, report (report database to write), threads (optional).
# The sign-off command runs this deck on the chip's stream ([decks] own); make drc-topmetal2 runs
# it on its own, and make drc-topmetal2-bad on the cases of tests/cases/drc_topmetal2.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep
threads(($threads || 1).to_i)

topmetal2 = input(134, 0)
inductor = input(27, 0)
checked = topmetal2.not(inductor)

# the parts of each line that are wider than 5.0 um: a width of exactly 5.0 um vanishes
wide = checked.sized(-2.5.um).sized(2.5.um)

# Each pair counts whatever lies between its edges ('transparent'): the wide part of a line shares
# that line's own edges, which would otherwise shield the space beside it from the check.
# A run of more than 50.0 um is one of at least 50.001 um, one database unit more.
checked.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
    .output("TM2.bR", "TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um: 5.0 um at least")
