# Repairs on the routed database

# The flow times the merged view, in which the paths between clk and
# ring_clk have no hold check. Sign-off times shift and capture on their
# own, with both clocks in phase. This round reads the test view, shift and
# capture together with scan_en free, repairs hold there and routes the new
# cells.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::PMC_MODE test
set ::clock_tree_built 1
read_sdc $::env(PMC_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Outside shift the ring_clk registers' way out to scan_out is bounded like
# a crossing: one clk period (the crossing bound) less the output delay of
# half a period. The test view puts the output delay at half its own
# period, so the bound here is longer by that, and hold repair keeps within
# it.
set outside_budget [expr { $::crossing_bound / 2.0 }]
set_max_delay [expr { $outside_budget + $::test_budget }] -ignore_clock_latency \
  -from [get_clocks ring_clk] -to [get_ports {scan_out[*]}]

# The test view times the north inputs and vreg_ready at the shift period,
# so hold repair there would pad them past their functional budget, which
# sign-off holds them to in func (run 31). They keep a bound of one main
# period here, which gives the repair the functional setup of each path.
set_max_delay $::main_period \
  -from [get_ports {evt_count[*] idle_clkstop_ack[*] idle_flush_ack[*] idle_pgate_ack[*] vreg_ready}]

# Extracted wires, read for each corner, since one read leaves the fast
# corner's hold a few ps off
proc read_extracted_wires { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
}
proc report_corners { title } {
  foreach corner $::env(CORNERS) {
    puts "ECO: $title, corner $corner"
    report_check_types -max_delay -min_delay -scenes $corner -digits 1
  }
  report_tns -min -digits 1
}
read_extracted_wires
report_corners "test view before repair"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Hold repair with only the new cells free to move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New and split nets lose their wires and are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [llength $added] cells added, [dict size $touched] nets routed again"
if { [llength $added] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
# Routed and repaired, before fill: where the spare cells start
read_extracted_wires
report_corners "test view after repair"

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
