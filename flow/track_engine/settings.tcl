# floorplan
# The banks stand in one column along the outer edge, so the core height follows from the
# banks and the two lane channels, and the width from the utilization. The lane channel is
# chosen so that the chip's spine and south band start near the same utilization.
set utilization 0.52
set utilization_band {0.51 0.53}
# a core width that a faster grade keeps from the released outline, 0 to size it by utilization
set fixed_core_width 0
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_halo 10.0
set lane_channel 74.0
set pair_gap 10.0
set core_margin {4.8 3.78}
set site CoreSite
set signal_layers Metal1-Metal5
set pin_layer Metal3
set pin_pitch 3.36
# Partitions 0 and 2 stand R0 west of the spine and 1 and 3 mirrored (MY) east of it, so the east edge
# of the master faces the spine in every copy.
set spine_edge east

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out

# spare cells
set spare_prefix te_spare_
set spare_units {{g_bank\[[01]\].*} {g_bank\[[23]\].*} u_peak.*}

# power grid
set grid_layer TopMetal1
set grid_width 2.2
set grid_pitch 75.6
set bank_strap_layer Metal5
set bank_strap_width 2.0
set bank_strap_pitch 20.0

# placement
# paths named in the stage reports
set named_paths {
    "bank write data" to {g_bank*.u_bank.u_sram.u_macro/B_DIN*}
    "bank read data" from {g_bank*.u_bank.u_sram.u_macro/A_DOUT*}
    "hit inputs" from {hit_*}
    "peak outputs" to {peak_*}
}
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# fixes of a faster grade, off here
# port_a_clock_offset: band in ns by which the banks' port A clocks are taken ahead of port B
# hold_branch_pins: endpoints whose hold repair goes to the branch of the short path
# eco_moved_cells_allowed: unchanged cells that the ECO's legalization may move, their nets rerouted
set port_a_clock_pins {g_bank*.u_bank.u_sram.u_macro/A_CLK}
set port_a_clock_offset {}
set hold_branch_pins {}
set hold_branch_cell sg13g2_dlygate4sd1_1
set eco_moved_cells_allowed 0
# setup slack that the routed ECO's sizing aims for
set eco_setup_margin 0.0

# speed grade
# A grade other than the released one takes its own settings over these, from grade_GRADE.tcl.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
