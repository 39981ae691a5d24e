# Constraints of one mode, as read on the final layout

source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(PMC_HANDOFF_MODE)
set out_dir $::env(PMC_HANDOFF_DIR)
define_corners typical
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $out_dir/pmc.spef

# The port delays count from the register whose clock arrives nearest the
# mean, so the clock tree is read as built before the constraints are
set ::PMC_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(PMC_CONSTRAINTS)
set_propagated_clock [all_clocks]

set rendered $out_dir/pmc_$mode.sdc.tmp
write_sdc $rendered
set source [open $rendered r]
set target [open $out_dir/pmc_$mode.sdc w]
puts $target "# PMC constraints, mode $mode (PMC_MODE=$mode), with propagated clocks"
puts $target [read $source]
close $source
close $target
file delete $rendered
