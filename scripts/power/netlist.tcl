# Verilog netlist of a database, for the activity simulation
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
