[tasks]
functional mode_0
test mode_1
free

[options]
mode prove
depth 6
multiclock on
timeout 1500

[engines]
smtbmc yices

[script]
read_verilog -formal first_step.v
mode_0: read_slang -D FUNCTIONAL rtl/sync_2ff.sv rtl/clock_gate.sv sg13g2_slgcp_1.sv async_fifo_1_2.sv rtl/async_fifo.sv async_fifo_miter.sv --top async_fifo_miter
mode_1: read_slang -D TEST rtl/sync_2ff.sv rtl/clock_gate.sv sg13g2_slgcp_1.sv async_fifo_1_2.sv rtl/async_fifo.sv async_fifo_miter.sv --top async_fifo_miter
free: read_slang rtl/sync_2ff.sv rtl/clock_gate.sv sg13g2_slgcp_1.sv async_fifo_1_2.sv rtl/async_fifo.sv async_fifo_miter.sv --top async_fifo_miter
prep -top async_fifo_miter
# keep the gate's latch as written, because clk2fflogic otherwise replaces a latch gate by a flop
clk2fflogic -nopeepopt

[files]
first_step.v
sg13g2_slgcp_1.sv
async_fifo_1_2.sv
async_fifo_miter.sv
rtl/clock_gate.sv ../../../rtl/clock_gate.sv
rtl/sync_2ff.sv ../../../rtl/sync_2ff.sv
rtl/async_fifo.sv ../../../rtl/async_fifo.sv
