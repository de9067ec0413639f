read_db $::env(CHECK_NETLIST_DB)
write_verilog $::env(CHECK_NETLIST_OUT)
