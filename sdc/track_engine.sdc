# Modes are func and shift under sign-off. Synthesis and layout read the file without SIGNOFF_MODE
# and get the func clock with test_mode and scan_en left free, so that shift paths are repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# speed grade: core_clk's period and setup uncertainty
source sdc/grade.tcl

# core_clk
if {$mode eq "shift"} {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock gate
set_clock_gating_check -setup 0.1 -hold 0.05

# test
if {$mode eq "func"} {
    # functional use holds the partition out of test
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift: chains enabled, clock gate open, resets taken from the rst_n pin
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# boundary loads and drivers
set_load 0.02 [all_outputs]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# partition ports
# Every data port is registered on both sides, so inside the partition a path holds only the entry or
# exit register and one wire to the spine edge. The outside gets 5.0 ns for the spine register's
# clock-to-output, its wire across the spine and the clock skew between the levels, which leaves
# the partition the period less 5.0 ns and the uncertainty (3.254 ns released, 2.461 ns at 130 MHz).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {run part_id* cmd_* hit_* road_* cfg_* test_mode scan_en scan_in}]
set_input_delay {*}$outside -max 5.0 $inputs
set_input_delay {*}$outside -min 0.2 $inputs
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# reset
# rst_n is asynchronous and reaches the reset synchronizer, and in test the flip-flops' clears
# through its bypass. It is bounded instead of timed to core_clk, and its hold check is dropped,
# because the synchronizer retimes the release in use and the tester holds the pin while shifting.
# In shift mode the bound also takes the clock gate's enable, which the test enable overrides.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
