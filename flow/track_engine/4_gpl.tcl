source flow/track_engine/settings.tcl
source flow/common/stage.tcl
set build $::env(TE_BUILD)

read_db $build/3_pdn.odb
read_views
read_constraints $::env(TE_SDC)
read_wire_rc
set_dont_use $dont_use

global_placement -timing_driven -density $place_density

# scan chain, stitched by place in rows of 40 um that run east and west in turn
set block [ord::get_db_block]
set stripe [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend flops [list $inst $row [expr {$row % 2 ? -$x : $x}]]
}
set chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $flops]] {lindex $entry 0}]

# A synchronizer's second stage follows its first, so that the first stage feeds one flip-flop only.
foreach inst $chain {
    if {![string match *stage1* [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {$iterm ne [$inst findITerm Q] && [[$iterm getMTerm] getName] eq "D"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        error "scan: no second stage behind [$inst getName]"
    }
    set chain [lsearch -all -inline -not -exact $chain $next]
    set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $next]
}

set previous [[$block findBTerm $scan_input] getNet]
foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
}
set driver ""
foreach iterm [[[$block findBTerm $scan_output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "scan: $scan_output is not driven by a buffer"
}
set constant [[$driver findITerm A] getNet]
[$driver findITerm A] disconnect
[$driver findITerm A] connect $previous
if {[llength [$constant getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
}
puts "scan: one chain of [llength $chain] flip-flops"

# spare cells
place_spares $spare_units

# drivers, loads and long nets
estimate_parasitics -placement
buffer_ports
repair_design

report_stage_timing 4_gpl
write_db $build/4_gpl.odb
