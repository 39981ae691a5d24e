# Timing view of the final layout at one corner

source $::env(SCRIPTS_DIR)/util.tcl

# Each view is written in a session with its corner alone. With several
# corners loaded, every view gets the slow corner's clock-to-output.
set corner $::env(PMC_HANDOFF_CORNER)
set out_dir $::env(PMC_HANDOFF_DIR)
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
define_corners $corner
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints of the mode that the views stand for
set ::PMC_MODE $::env(PMC_HANDOFF_MODE)
set ::clock_tree_built 1

# The views are written without the SDC's driving cell, so that the chip's
# own driver counts once, at the top. The timer keeps a driving cell over
# a later set_drive, and there is no command to take it back, so the
# command is skipped while the SDC is read.
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell { args } {
  incr ::skipped_drives
}
set ::skipped_drives 0
read_sdc $::env(PMC_CONSTRAINTS)
rename set_driving_cell {}
rename ::handoff_set_driving_cell set_driving_cell
if { $::skipped_drives == 0 } {
  error "handoff: the SDC set no driving cell to leave out"
}
puts "handoff: $::skipped_drives set_driving_cell left out of the view SDC"

source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Extracted wires, the same at every corner
read_spef -corner $corner $out_dir/pmc.spef

report_checks -path_delay max -scenes $corner -digits 1 -format end -group_path_count 3
report_checks -path_delay min -scenes $corner -digits 1 -format end -group_path_count 3
report_checks -to [get_ports {vf_valid[0]}] -path_delay max -scenes $corner -digits 1

write_timing_model -scene $corner -library_name pmc_$corner -cell_name pmc $out_dir/pmc_$corner.lib
