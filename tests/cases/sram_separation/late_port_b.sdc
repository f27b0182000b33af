
# bank 1's B_CLK wire at 0.5 ns
set late_pin [get_pins {g_bank[1].u_bank.u_sram.u_macro/B_CLK}]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction==output"]
set_assigned_delay -net -from $late_driver -to $late_pin 0.5
