# Global routing of the placed design, for congestion in the channels

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMC_PROBE_ODB) 2_floorplan.sdc

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(PMC_PROBE_DIR)/congestion.rpt
write_guides $::env(PMC_PROBE_DIR)/route.guide
