[tasks]
write
write_no_rules
pass
pass_no_rules

[options]
mode prove
multiclock on
timeout 1500
depth 24

# the bad tasks fail in the base case, where the solver gives a trace
[engines]
write: abc pdr
pass: abc pdr
write_no_rules: smtbmc yices
pass_no_rules: smtbmc yices

[script]
read_verilog -formal first_step.v partition_stubs.v
# the partition's own wake assertion uses a form that the reader does not take, so the
# partition is read without assertions and the proof's top is read on its own
read_slang --ignore-assertions rtl/track_engine.sv rtl/vote_bank.sv rtl/sine_table.sv rtl/peak_scan.sv rtl/road_test.sv rtl/sram_2p_512x32.sv rtl/clock_gate.sv rtl/reset_sync.sv sg13g2_slgcp_1.sv sg13g2_mux2_2.sv vote_forward_check.sv --top vote_forward_check
write: read_slang vote_forward_proof.sv --top vote_forward_proof
write_no_rules: read_slang -D NO_PORT_RULES vote_forward_proof.sv --top vote_forward_proof
pass: read_slang -D PASS vote_forward_proof.sv --top vote_forward_proof
pass_no_rules: read_slang -D PASS -D NO_PORT_RULES vote_forward_proof.sv --top vote_forward_proof
prep -top vote_forward_proof
clk2fflogic

[files]
first_step.v ../gate_equivalence/first_step.v
sg13g2_slgcp_1.sv ../gate_equivalence/sg13g2_slgcp_1.sv
partition_stubs.v
sg13g2_mux2_2.sv
vote_forward_check.sv
vote_forward_proof.sv
rtl/track_engine.sv ../../../rtl/track_engine.sv
rtl/vote_bank.sv ../../../rtl/vote_bank.sv
rtl/sine_table.sv ../../../rtl/sine_table.sv
rtl/peak_scan.sv ../../../rtl/peak_scan.sv
rtl/road_test.sv ../../../rtl/road_test.sv
rtl/sram_2p_512x32.sv ../../../rtl/sram_2p_512x32.sv
rtl/clock_gate.sv ../../../rtl/clock_gate.sv
rtl/reset_sync.sv ../../../rtl/reset_sync.sv
