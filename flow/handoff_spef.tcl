# Extracted wires of the final layout

# The kit has one set of extraction rules, so the wires are the same at
# every corner and one SPEF serves them all.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PMC_HANDOFF_DIR)/pmc.spef
