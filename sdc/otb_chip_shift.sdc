# core_clk, the 25 MHz shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# Shift holds test_mode and scan_en high, so every clock multiplexer selects core_clk, the
# partition clock gates pass the clock and every flip-flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# tester
# Every pin but the clock, the reset and the two held test pins is driven and strobed against
# the shift clock. The functional inputs reach only deselected flop inputs, and out_clk carries
# the shift clock itself as data.
set tester_inputs [get_ports {scan_in[*] cam_* pmt_* spi_clk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 4.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# chip reset
# In shift mode rst_n drives every clear through the synchronizer bypass, the partitions' included,
# and is held high while shifting. It is bounded instead of timed to core_clk, and hold has no
# meaning for it. The bound also takes the data inputs of the two FIFO reset synchronizers, which
# the scan enable deselects while shifting.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
