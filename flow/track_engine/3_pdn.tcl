source flow/track_engine/settings.tcl
source flow/common/stage.tcl
set build $::env(TE_BUILD)

read_db $build/3_scan.odb
read_views

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition grid, pins on the top layer for the chip to join
define_pdn_grid -name core -voltage_domains CORE -pins $grid_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $grid_layer -width $grid_width -pitch $grid_pitch -offset [expr {$grid_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $grid_layer]

# straps across the banks' Metal4 supply pins
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer $bank_strap_layer -width $bank_strap_width -pitch $bank_strap_pitch \
    -spacing [expr {$bank_strap_pitch / 2 - $bank_strap_width}] -offset [expr {$bank_strap_pitch / 4}]
add_pdn_connect -grid banks -layers [list Metal4 $bank_strap_layer]
add_pdn_connect -grid banks -layers [list $bank_strap_layer $grid_layer]

pdngen
check_supplies {VDD VSS}

write_db $build/3_pdn.odb
