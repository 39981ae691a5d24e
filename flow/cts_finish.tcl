# Memories onto the register tree, then repair against the built tree

# A memory without a gate gets a copy of the leaf buffer of the register
# beside it, driven from the same net, so that it arrives with that leaf
# and its pin load does not slow the leaf's edges. A gated memory has its
# gate driven from the net one level above that leaf, and a clock buffer
# sized for the 25 fF pin after the gate, so that gate and buffer together
# stand in for the leaf buffer.
set block [ord::get_db_block]
set offset [expr { 2 * [$block getDbUnitsPerMicron] }]
set memory_buffer [[$block getDataBase] findMaster $::env(PMC_MEMORY_CLOCK_BUFFER)]
set index 0
dict for {name entry} $::pmc_memory_clocks {
  lassign $entry peer gate_name
  set leaf [[[$block findInst $peer] findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set memory [$block findInst $name]
  set pin [[$memory findITerm clk] getBBox]
  set box [$memory getBBox]
  if { [$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] } {
    set x [expr { [$box xMin] - $offset }]
    set step [expr { -$offset }]
  } else {
    set x [expr { [$box xMax] + $offset }]
    set step $offset
  }
  if { $gate_name == "" } {
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$memory findITerm clk] connect $net
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "Clock tree: $name on [$buffer getName], a copy of [$leaf_buffer getName] beside $peer"
  } else {
    set gate [$block findInst $gate_name]
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$memory findITerm clk] disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    [$memory findITerm clk] connect $net
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr { $x + 2 * $step }] [$pin yMin]
    $gate setPlacementStatus PLACED
    puts "Clock tree: $name on $gate_name and [$buffer getName], above [$leaf_buffer getName] beside $peer"
  }
  incr index
}
global_connect

# ring_clk tree delayed to the latency of clk
# In shift and capture both clocks run in phase, and the ring_clk tree, with
# a few hundred registers, arrives far earlier than that of clk. Buffers
# ahead of its root bring its mean latency to that of clk at the slow
# corner, so that paths between the two trees need no hold repair in test.
# Functional timing does not change: ring ports count from the ring_clk
# registers' own mean arrival, and crossings ignore clock latency.
source [file join [file dirname [info script]] clock_latency.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ring_port [$block findBTerm ring_clk]
set ring_root [$ring_port getNet]
set port_box [$ring_port getBBox]
set delay_x [expr { [$port_box xMin] / double([$block getDbUnitsPerMicron]) }]
set delay_y [expr { [$port_box yMax] / double([$block getDbUnitsPerMicron]) + 2.0 }]
set clk_latency [mean_latency clk slow 16]
set ring_latency [mean_latency ring_clk slow]
set step 0.0
set delay_buffers 0
while { $clk_latency - $ring_latency > $step / 2.0 && $delay_buffers < 24 } {
  insert_buffer -net [$ring_root getName] -buffer_cell $::env(PMC_CLOCK_DELAY_CELL) \
    -buffer_name ring_clk_delay -net_name ring_clk_delayed -location [list $delay_x $delay_y]
  incr delay_buffers
  estimate_parasitics -placement
  set latency [mean_latency ring_clk slow]
  set step [expr { $latency - $ring_latency }]
  set ring_latency $latency
}
foreach net [$block getNets] {
  if { [string match ring_clk_delayed* [$net getName]] } {
    $net setSigType CLOCK
  }
}
puts [format "Clock tree: %d buffers ahead of ring_clk, mean latency %.1f ps against %.1f ps of clk at the slow corner" \
  $delay_buffers $ring_latency $clk_latency]

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(PMC_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The merged view times scan_en into the ring_clk registers against clk,
# two unrelated clocks. Sign-off times that path in shift, where both run
# in phase, so the flow bounds it like a crossing, by one clk period (the
# constraints' crossing bound, which follows PMC_CLK_PERIOD). That is what
# scan_en has into the clk registers, half a period outside and half inside.
set ring_enables [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "name == SE"]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to $ring_enables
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
