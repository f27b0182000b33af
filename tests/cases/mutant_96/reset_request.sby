[tasks]
requests
any_edge

[options]
mode prove
depth 24
multiclock on
timeout 1500

# the bad task fails in the base case, where the solver gives a trace
[engines]
requests: abc pdr
any_edge: smtbmc yices

[script]
read_verilog -formal first_step.v
requests: read_slang rtl/sync_2ff.sv rtl/reset_counter.sv rtl/spi_slave.sv rtl/spi_registers.sv release_edges.sv reset_request_check.sv --top reset_request_check
any_edge: read_slang -D ANY_EDGE rtl/sync_2ff.sv rtl/reset_counter.sv rtl/spi_slave.sv rtl/spi_registers.sv release_edges.sv reset_request_check.sv --top reset_request_check
prep -top reset_request_check
memory_map
opt_clean
clk2fflogic

[files]
first_step.v ../gate_equivalence/first_step.v
release_edges.sv
reset_request_check.sv
rtl/sync_2ff.sv ../../../rtl/sync_2ff.sv
rtl/reset_counter.sv ../../../rtl/reset_counter.sv
rtl/spi_slave.sv ../../../rtl/spi_slave.sv
rtl/spi_registers.sv ../../../rtl/spi_registers.sv
