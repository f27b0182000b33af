read_slang --ignore-assertions ../../../rtl/pmt_receiver.sv ../../../rtl/async_fifo.sv ../../../rtl/sync_2ff.sv ../../../rtl/clock_gate.sv ../../../rtl/cfd_search.sv ../../../rtl/sram_2p_512x32.sv ../gate_equivalence/sg13g2_slgcp_1.sv --top pmt_receiver
hierarchy -top pmt_receiver
proc
flatten
select -assert-min 1 pmt_receiver/c:*u_upper*
opt -full
opt_clean -purge
select -assert-none pmt_receiver/c:*u_upper*
