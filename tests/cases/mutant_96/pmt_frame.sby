[tasks]
proof pmt_stage
no_exception pmt_stage
reg_stage

[options]
mode prove
depth 10
multiclock on
timeout 1500

# the bad tasks fail in the base case, where the solver gives a trace
[engines]
proof: smtbmc yices
no_exception: smtbmc yices
reg_stage: smtbmc yices

[script]
read_verilog -formal first_step.v
~no_exception: read_slang sg13g2_mux2_2.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_reset.sv rtl/trigger_pairing.sv release_edges.sv pmt_frame_miter.sv --top pmt_frame_miter
no_exception: read_slang -D NO_EXCEPTION sg13g2_mux2_2.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_reset.sv rtl/trigger_pairing.sv release_edges.sv pmt_frame_miter.sv --top pmt_frame_miter
hierarchy -top pmt_frame_miter
proc
flatten
cd pmt_frame_miter

# the mutant ties the load of the first stage off, as sign-off does, before identical cells of
# the two sides are merged
pmt_stage: select -assert-count 1 w:mutant_side.u_pmt_frame_sync.stage1 %ci1 t:$aldff %i
pmt_stage: connect -port $driver$mutant_side.u_pmt_frame_sync.stage1 ALOAD 1'1
reg_stage: select -assert-count 1 w:mutant_side.u_reg_sync.stage1 %ci1 t:$aldff %i
reg_stage: connect -port $driver$mutant_side.u_reg_sync.stage1 ALOAD 1'1

cd
prep -top pmt_frame_miter
memory_map
opt_clean
clk2fflogic

[files]
first_step.v ../gate_equivalence/first_step.v
sg13g2_mux2_2.sv
release_edges.sv
pmt_frame_miter.sv
rtl/clock_mux.sv ../../../rtl/clock_mux.sv
rtl/reset_sync.sv ../../../rtl/reset_sync.sv
rtl/sync_2ff.sv ../../../rtl/sync_2ff.sv
rtl/clock_reset.sv ../../../rtl/clock_reset.sv
rtl/trigger_pairing.sv ../../../rtl/trigger_pairing.sv
