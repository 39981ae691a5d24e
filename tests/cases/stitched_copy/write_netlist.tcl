# Netlist of a saved database
read_db $::env(PMC_NETLIST_DB)
write_verilog $::env(PMC_NETLIST)
