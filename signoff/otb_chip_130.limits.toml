kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "cam_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pmt_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [1.0, 5.0]
driver = "sg13g2_buf_8"
load_ff = 8000

[[timing.port]]
name = "pmt_*"
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
driver = "sg13g2_buf_8"
load_ff = 8000

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-1.0, 6.0]
driver = "sg13g2_buf_8"
load_ff = 8000

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_8"
load_ff = 8000

[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_8"
load_ff = 8000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 8000

[[goal]]
figure = "bench_cycles_per_hit"
max = 8.0

[[goal]]
figure = "bench_wake_cycles_max"
max = 4

[[goal]]
figure = "die_area_um2"
max = 11925000

[[goal]]
figure = "power_mw"
max = 99.6

[[goal]]
figure = "hit_rate_mhits"
value = "1000.0 / (period_ns * bench_cycles_per_hit)"
min = 16.25

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true
