
# camera side to SPI, where no path runs
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks spi_clk]
