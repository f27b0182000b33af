# flat timing's views, netlists, parasitics and constraints, shared by the flat runs
# sets corner, paths, constraints, sdc_warnings and propagated for the caller
set corner $::env(FLAT_CORNER)

# views and netlists
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(FLAT_EXTRA_LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics
# an empty instance path stands for the top. a missing file stops the run, because timing without
# a level's parasitics would pass on wire-free nets.
set paths {}
foreach entry $::env(FLAT_SPEFS) {
    lassign [split $entry =] path spef
    if {![file readable $spef]} {
        error "flat timing: parasitics $spef are missing"
    }
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
        lappend paths $path
    }
}

# constraints
# the port budgets are set against the mean clock arrival, which needs the parasitics and, after
# the tree is built, propagated clocks. before the top's tree exists every clock stays ideal.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
with_output_to_variable constraints {
    read_sdc $::env(FLAT_SDC)
}
puts -nonewline $constraints
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) [^\]]+\]} $constraints]
if {$propagated} {
    set_propagated_clock [all_clocks]
}
