source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/settings.tcl

read_stage 3_scan

global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# chip grid
# Cell rails rise to TopMetal1 straps, which stop at the partitions' own TopMetal1 grid. TopMetal2
# straps run across the whole core and the ring, which takes the supply pads of every side.
define_pdn_grid -name chip -voltage_domains Core
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid chip -layer TopMetal1 -width $top1_width -pitch $strap_pitch -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal2 -width $top2_width -pitch $strap_pitch -offset 20.0 \
    -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# partitions, joined from TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells track_engine -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and rise to the chip's
# TopMetal1 straps overhead.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}

write_stage 3_pdn
