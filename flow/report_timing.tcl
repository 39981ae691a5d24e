# Setup timing of a placed database, ideal clocks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMC_TIMING_ODB) 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(PMC_TIMING_REPORT)
set memories [get_cells -filter "ref_name =~ fakeram*"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]

report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report

# Worst endpoints of each group
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report

# Memories
report_checks -path_delay max -from $memories -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -to $memory_inputs -group_path_count 5 -format end -digits 1 >> $report

# Worst paths within each clock, in full
foreach clock {clk ring_clk} {
  report_checks -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 2 \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Worst paths of all, in full
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
