# netlist of a layout stage for the scan simulation
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
