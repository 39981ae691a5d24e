# Memories onto the register tree, then repair against the built tree

# Each memory gets a copy of the leaf buffer of the register beside it,
# driven from the same net, so that it arrives with that leaf and its pin
# load does not slow the leaf's edges
set block [ord::get_db_block]
set index 0
dict for {name peer} $::pmc_memory_clocks {
  set leaf [[[$block findInst $peer] findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set memory [$block findInst $name]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$memory findITerm clk] connect $net
  set pin [[$memory findITerm clk] getBBox]
  set box [$memory getBBox]
  set offset [expr { 2 * [$block getDbUnitsPerMicron] }]
  if { [$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] } {
    set x [expr { [$box xMin] - $offset }]
  } else {
    set x [expr { [$box xMax] + $offset }]
  }
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $name on [$buffer getName], a copy of [$leaf_buffer getName] beside $peer"
  incr index
}
global_connect

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(PMC_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The merged view times scan_en into the ring_clk registers against clk,
# two unrelated clocks. Sign-off times that path in shift, where both run
# in phase, so the flow bounds it like a crossing.
set ring_enables [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "name == SE"]
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en] -to $ring_enables
set_false_path -hold -from [get_ports scan_en] -to $ring_enables
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
