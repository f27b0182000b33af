set top $::env(SDF_TOP)
set spef $::env(SDF_SPEF)
set sdf $::env(SDF_FILE)
file delete -force $sdf

# views and netlist
foreach lef $::env(SDF_LEFS) {
    read_lef $lef
}
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $top

# board drivers and loads
# The constraints come without their case analysis, because a held test pin would leave the arcs
# of the other mode without delays.
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# parasitics
# A missing file stops the run, because delays without the wires would look plausible and be wrong.
if {![file readable $spef]} {
    error "sdf: parasitics $spef are missing"
}
read_spef $spef
report_parasitic_annotation

# delays
write_sdf -divider / -digits 4 -include_typ -compute_unused_arcs $sdf
puts "sdf: $top [file tail $spef] written to $sdf"
