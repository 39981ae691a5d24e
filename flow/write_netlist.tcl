# Netlist of a saved database, without taps and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMC_NETLIST_ODB) 2_floorplan.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(PMC_NETLIST_OUT)
