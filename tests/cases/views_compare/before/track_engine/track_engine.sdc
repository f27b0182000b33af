# core_clk
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# partition ports
# The outside gets 5.0 ns, which leaves the partition 3.25 ns after uncertainty.
set inputs [get_ports {run part_id* cmd_* hit_* road_* cfg_* test_mode scan_en scan_in}]
set_input_delay -clock core_clk -max 5.0 $inputs
set_input_delay -clock core_clk -min 0.2 $inputs
set_max_delay 13.51 -ignore_clock_latency -from [get_ports cam_frame] -to [get_clocks core_clk]
