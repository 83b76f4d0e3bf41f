read_db $::env(SNC_DB)
write_verilog $::env(SNC_NETLIST)
