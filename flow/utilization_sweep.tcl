# Global route of a saved database grown to a higher utilization, for the
# utilization that the fixed outline can carry. The growth is buffers on
# existing nets, as repair and hold fixing add them, each beside the cell
# that drives its net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMC_SWEEP_ODB) $::env(PMC_SWEEP_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc utilization { block } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match FILLER* [$master getName]] } {
      continue
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  set core [$block getCoreArea]
  return [expr { 100.0 * $area / ([$core dx] * double([$core dy]) / ($dbu * $dbu)) }]
}

set start [utilization $block]
set target $::env(PMC_SWEEP_UTILIZATION)
set buffer_cell $::env(PMC_SWEEP_BUFFER)
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set buffer_area [expr { [$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu) }]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set needed [expr { int(ceil(($target - $start) / 100.0 * $core_area / $buffer_area)) }]

# Signal nets driven by a standard cell, in name order
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch] } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $driver == "" || $loads == 0 || [[$driver getMaster] isBlock] } {
    continue
  }
  lappend candidates [list [$net getName] $driver]
}
set candidates [lsort -index 0 $candidates]
if { $needed > [llength $candidates] } {
  error "utilization_sweep: $needed buffers needed, only [llength $candidates] nets to take them"
}

set step [expr { max(1, [llength $candidates] / max(1, $needed)) }]
set added 0
for { set index 0 } { $index < [llength $candidates] && $added < $needed } { incr index $step } {
  lassign [lindex $candidates $index] name driver
  set box [$driver getBBox]
  insert_buffer -net $name -buffer_cell $buffer_cell -buffer_name sweep_buffer_$added \
    -net_name sweep_net_$added -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  incr added
}
detailed_placement
check_placement

set reached [utilization $block]
puts [format "utilization_sweep: %d %s added, utilization %.1f%% to %.1f%% (target %s%%)" \
  $added $buffer_cell $start $reached $target]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(PMC_SWEEP_DIR)/congestion.rpt
puts [format "utilization_sweep: global route done at %.1f%%" $reached]
