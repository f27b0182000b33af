lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# slow corner, cells first because the first library sets the units
foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)
if {[info exists ::env(MACRO_LEFS)]} {
    read_lef {*}$::env(MACRO_LEFS)
}
set_dont_use $::env(DONT_USE)

# Registers keep their RTL names and stay even where constant or equal from reset on, because
# the sign-off register check pairs them by name. Both must come before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -library_dir rtl {*}$rtl_files
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/1_synth.v

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt

# logic cells, without buffers and ties
set netlist [open $out_dir/1_synth.v]
set counts [dict create]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(} $line -> master]} {
        dict incr counts $master
    }
}
close $netlist
set total 0
set buffers 0
set ties 0
set macros 0
dict for {master count} $counts {
    incr total $count
    if {[string match sg13g2_buf_* $master]} { incr buffers $count }
    if {[string match sg13g2_tie* $master]} { incr ties $count }
    if {[string match RM_* $master]} { incr macros $count }
}
set report [open $out_dir/synth_count.txt w]
puts $report "cells $total"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "macros $macros"
puts $report "logic_cells [expr {$total - $buffers - $ties}]"
close $report
