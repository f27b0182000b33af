# speed grade: core_clk's period and the setup uncertainty of core_clk and out_clk
source sdc/grade.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# out_clk
# The divided clock is defined at the output of its test multiplexer, one gate after the divider
# register, because the tree builder crashes on a generated clock at a register's own output.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clkrst.u_out_mux.u_cell/X]
set_clock_uncertainty -setup $out_setup_uncertainty [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# forwarded copy of out_clk at its pad, which the receiver samples the outputs against
create_generated_clock -name out_clk_pin -source [get_pins u_clkrst.u_out_mux.u_cell/X] \
    -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup $out_setup_uncertainty [get_clocks out_clk_pin]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk_pin]

# cam_clk
create_clock -name cam_clk -period 10.0 [get_ports cam_clk]
set_clock_uncertainty -setup 0.3 [get_clocks cam_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cam_clk]

# pmt_clk
create_clock -name pmt_clk -period 20.0 [get_ports pmt_clk]
set_clock_uncertainty -setup 0.6 [get_clocks pmt_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pmt_clk]

# spi_clk
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# Functional use holds test_mode and scan_en low, so every clock multiplexer selects its own pad.
# The timer still checks the scan inputs of the flip-flops, because the cells' setup arcs there
# have no condition on the scan enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# camera link
# Pad interfaces are timed against the clock at its pin, so these budgets count from the pin edge.
set camera_inputs [get_ports {cam_data[*] cam_frame}]
set_input_delay -clock cam_clk -max 5.0 $camera_inputs
set_input_delay -clock cam_clk -min 1.0 $camera_inputs

# PMT link, one sample on each edge
set pmt_inputs [get_ports {pmt_data[*] pmt_frame}]
set_input_delay -clock pmt_clk -max 4.5 $pmt_inputs
set_input_delay -clock pmt_clk -min 1.0 $pmt_inputs
set_input_delay -clock pmt_clk -clock_fall -add_delay -max 4.5 $pmt_inputs
set_input_delay -clock pmt_clk -clock_fall -add_delay -min 1.0 $pmt_inputs

# output link
# The receiver needs 6.0 ns of setup and 1.0 ns of hold at the rising edge of the forwarded clock.
set link_outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk_pin -max 6.0 $link_outputs
set_output_delay -clock out_clk_pin -min -1.0 $link_outputs

# SPI, mode 0
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# scan chains
set_input_delay -clock core_clk -max 4.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 1.0 [get_ports {scan_in[*]}]

# The scan outputs are gated low by test_mode beside their pads, so in functional use they are
# constant, and the budget below binds only if that gate is lost.
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# chip reset
# rst_n is asynchronous. In functional use it clears the reset synchronizers, the core reset source
# and the raw partition resets, and after the SPI reset fix also the SPI transfer mark, whose
# release needs no synchronizer. The synchronizer bypasses pass it only under test_mode.
# Its spread is bounded to one core cycle instead of timing it to a clock, and hold has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# partition resets
# The raw partition resets have no exception of their own. Their rst_n part is bounded above, and
# the reset counters that join them are core_clk registers, timed to the partition pins in one cycle.

# clock domain crossings
# cam_clk, pmt_clk and spi_clk are asynchronous to core_clk. Every crossing goes through a
# synchronizer, a Gray-coded FIFO pointer, a FIFO word read only after its pointer has crossed, or
# a held handshake word, so each is bounded to one core cycle (shorter than either period) to keep
# pointer bits within one cycle of each other, and hold between unrelated clocks is not checked.
# The bounds also take the scan steps between domains, which carry data only in shift mode, where
# every domain runs on core_clk. Timed here against two unrelated clocks they would get an
# arbitrary edge pair, so they keep the one-cycle bound instead.

# camera side to core: FIFO write pointer, hit words and frame level, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]

# core to camera side: link reset release and the FIFO read pointer, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]

# PMT side to core: FIFO write pointer, sample-pair words and frame level, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pmt_clk] -to [get_clocks core_clk]

# core to PMT side: link reset release and the FIFO read pointer, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pmt_clk]

# SPI to core: request toggle and its held address and data, bounded as above. The held words
# reach the register file, the counters they clear, the reset counters and the read data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]

# The frame levels enter core_clk synchronizers straight from their pads for trigger pairing.
# Their input delay counts toward the bound, so each gets one core cycle after the latest change
# at the pin, as spi_cs_n does below.
set_max_delay [format %.3f [expr {5.0 + $core_period}]] -ignore_clock_latency -from [get_ports cam_frame] -to [get_clocks core_clk]
set_max_delay [format %.3f [expr {4.5 + $core_period}]] -ignore_clock_latency -from [get_ports pmt_frame] -to [get_clocks core_clk]

# spi_cs_n also enters a core_clk synchronizer, and its 40 ns input delay counts toward the
# bound, so that path gets one core cycle after the latest change at the pin.
set_max_delay [format %.3f [expr {40.0 + $core_period}]] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# core to SPI: acknowledge toggle and held read data, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
