[tasks]
functional mode_0
test mode_1
free
shifted_decode mode_0

[options]
mode prove
depth 6
multiclock on
timeout 1500

[engines]
smtbmc yices

[script]
read_verilog -formal first_step.v
mode_0: read_slang -D FUNCTIONAL rtl/clock_gate.sv sg13g2_slgcp_1.sv output_link_1_2.sv rtl/output_link.sv output_link_miter.sv --top output_link_miter
mode_1: read_slang -D TEST rtl/clock_gate.sv sg13g2_slgcp_1.sv output_link_1_2.sv rtl/output_link.sv output_link_miter.sv --top output_link_miter
free: read_slang rtl/clock_gate.sv sg13g2_slgcp_1.sv output_link_1_2.sv rtl/output_link.sv output_link_miter.sv --top output_link_miter
prep -top output_link_miter
# keep the gate's latch as written, because clk2fflogic otherwise replaces a latch gate by a flop
clk2fflogic -nopeepopt

[files]
first_step.v
sg13g2_slgcp_1.sv
output_link_1_2.sv
output_link_miter.sv
rtl/clock_gate.sv ../../../rtl/clock_gate.sv
~shifted_decode: rtl/output_link.sv ../../../rtl/output_link.sv
shifted_decode: rtl/output_link.sv output_link_shifted_decode.sv
