# speed grade: core_clk's period and setup uncertainty
set core_period 8.51
set core_setup_uncertainty 0.256

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# partition ports
# The outside gets 5.0 ns, which leaves the partition the period less 5.0 ns and the uncertainty.
set inputs [get_ports {run part_id* cmd_* hit_* road_* cfg_* test_mode scan_en scan_in}]
set_input_delay -clock core_clk -max 5.0 $inputs
set_input_delay -clock core_clk -min 0.2 $inputs
set_max_delay [format %.3f [expr {5.0 + $core_period}]] -ignore_clock_latency -from [get_ports cam_frame] -to [get_clocks core_clk]
