# Speed grades of the chip: core_clk's period at the slow corner and the setup uncertainty of
# core_clk and out_clk (3% of each period) in ns. GRADE, from the flow's environment or sign-off's
# mode, selects the grade; unset or empty is the released 117.5 MHz grade. Every constraint file
# takes the core period from here, and the make reads the period from the same lines.
set grades {
    ""  {8.51 0.256 0.511}
    130 {7.692 0.231 0.462}
}
set grade ""
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} elseif {[info exists ::GRADE]} {
    set grade $::GRADE
}
if {![dict exists $grades $grade]} {
    error "speed grade: no grade '$grade' in sdc/grade.tcl"
}
lassign [dict get $grades $grade] core_period core_setup_uncertainty out_setup_uncertainty
