[tasks]
functional mode_0
test mode_1
free
no_init mode_0

[options]
mode prove
depth 6
multiclock on
timeout 1500

[engines]
smtbmc yices

[script]
read_verilog -formal first_step.v
mode_0: read_slang -D FUNCTIONAL rtl/clock_gate.sv sg13g2_slgcp_1.sv hit_select_1_2.sv rtl/hit_select.sv hit_select_miter.sv --top hit_select_miter
mode_1: read_slang -D TEST rtl/clock_gate.sv sg13g2_slgcp_1.sv hit_select_1_2.sv rtl/hit_select.sv hit_select_miter.sv --top hit_select_miter
free: read_slang rtl/clock_gate.sv sg13g2_slgcp_1.sv hit_select_1_2.sv rtl/hit_select.sv hit_select_miter.sv --top hit_select_miter
prep -top hit_select_miter
# keep the gate's latch as written, because clk2fflogic otherwise replaces a latch gate by a flop
clk2fflogic -nopeepopt

[files]
first_step.v
sg13g2_slgcp_1.sv
hit_select_1_2.sv
hit_select_miter.sv
rtl/clock_gate.sv ../../../rtl/clock_gate.sv
~no_init: rtl/hit_select.sv ../../../rtl/hit_select.sv
no_init: rtl/hit_select.sv hit_select_no_init.sv
