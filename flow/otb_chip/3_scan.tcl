source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl

read_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable, inside its pad
set scan_enable [[[pad_of_port scan_en] findITerm p2c] getNet]

# The flop cells have no scan pins of their own, so each flop is rebuilt as its scan twin with
# the same name and nets. The scan data pin is tied to the flop's own output until the chains
# are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} continue
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        [$inst findITerm SCD] connect [dict get $nets Q]
    } else {
        set output [odb::dbNet_create $block ${name}_scan_q]
        [$inst findITerm Q] connect $output
        [$inst findITerm SCD] connect $output
    }
    incr swapped
}
puts "scan flops $swapped"

global_connect
write_stage 3_scan
