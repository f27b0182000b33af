source flow/track_engine/settings.tcl
source flow/common/stage.tcl
set build $::env(TE_BUILD)

read_db $build/2_floorplan.odb
read_views

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# every flip-flop to its scan twin
# The data input of each twin is looped to its own output until the chain is stitched after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}.scan_twin"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    if {[[$twin findITerm Q] getNet] eq "NULL"} {
        [$twin findITerm Q] connect [odb::dbNet_create $block "${name}.scan_q"]
    }
    [$twin findITerm SCE] connect $enable_net
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# clock gates must keep a live test enable
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        error "scan: clock gate [$inst getName] has no test enable"
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            error "scan: clock gate [$inst getName] has its test enable tied"
        }
    }
}

set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan: $plain flip-flops left without a scan twin"
}
puts "scan: $swapped flip-flops swapped to their scan twins"

write_db $build/3_scan.odb
