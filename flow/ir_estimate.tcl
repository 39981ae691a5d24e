# Static IR drop of a saved database at the typical corner, with the
# macros at the power given for them and the standard cells at the power
# that the timer estimates from default activities

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(PMC_IR_ODB)]
set block [ord::get_db_block]

set ::clock_tree_built [expr { [llength [get_cells -quiet clkbuf_memory_*]] > 0 }]
set ::PMC_MODE func
read_sdc $::env(PMC_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Standard cells by the timer: every input toggles at the activity given,
# a fraction of the clk rate, and registers pass it on through the logic
set activity $::env(PMC_IR_ACTIVITY)
set_power_activity -input -activity $activity

# Macros at their own figure (W), each accessed every cycle
set macro_power [dict create fakeram7_256x32 $::env(PMC_IR_MACRO_256X32) fakeram7_64x28 $::env(PMC_IR_MACRO_64X28)]
set macro_total 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set power [dict get $macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_total [expr { $macro_total + $power }]
    incr macro_count
  }
}

set cell_power 0.0
foreach inst [get_cells *] {
  if { [string match fakeram* [get_property $inst ref_name]] } {
    continue
  }
  set cell_power [expr { $cell_power + [lindex [sta::instance_power $inst [sta::cmd_corner]] 3] }]
}

set voltage $::env(TC_VOLTAGE)
set report [open $::env(PMC_IR_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "ir_estimate: $text"
}
say [format "%s, typical corner %.2f V, clk %s ps, input activity %s" $::env(PMC_IR_ODB) $voltage $::clk_period $activity]
say [format "standard cells %.2f mW by the timer, %d macros %.2f mW, total %.2f mW" \
  [expr { $cell_power * 1e3 }] $macro_count [expr { $macro_total * 1e3 }] \
  [expr { ($cell_power + $macro_total) * 1e3 }]]

# Each rail fed over its top straps, as from the block's M9 pins
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net == "VDD" ? $voltage : 0.0 }]
  set file $::env(PMC_IR_REPORT).$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set worst 0.0
  set stream [open $file]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set node_voltage [lindex [split $line ,] end]
    if { ![string is double -strict $node_voltage] } {
      continue
    }
    set drop [expr { $net == "VDD" ? $voltage - $node_voltage : $node_voltage }]
    if { $drop > $worst } {
      set worst $drop
    }
  }
  close $stream
  say [format "%s worst static drop %.2f mV, %.2f %% of the supply" $net [expr { $worst * 1e3 }] \
    [expr { 100.0 * $worst / $voltage }]]
}
close $report
