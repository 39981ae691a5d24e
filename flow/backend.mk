# Settings after placement, by stage. The stages from the clock tree on
# hash this file as well, so that a change here starts the flow again at
# the clock tree.

# Clock tree
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export PMC_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# A gated memory's clock buffer drives the 25 fF macro pin at about 40 ps
# of slew at the slow corner. Gates are judged per slice of 35.7 um.
export PMC_MEMORY_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PMC_SLICE_WIDTH = 35.7
export CTS_ARGS         = -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {$(CTS_BUF_LIST)} $(PNR_CTS_ARGS)

# Repair after the tree and at global route. At 1.0 ns the repair aims at
# 40 ps of setup, which covers the step from estimated to extracted wires
# on every class of paths, and pads hold to 10 ps, which keeps the 4 to
# 6 ps that flat timing at the top takes from a block's hold (runs 23, 24).
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 40

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
