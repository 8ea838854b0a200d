# Netlist of a saved layout stage, scan chains included
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
