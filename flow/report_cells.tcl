# Cell counts of a saved database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMC_CELLS_ODB) $::env(PMC_CELLS_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {logic 0 RVT 0 LVT 0 SLVT 0 scan_flops 0 plain_flops 0 other_sequential 0
  clock_gates 0 buffers 0 macros 0 physical 0}
array set area {logic 0.0 macros 0.0 physical 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    incr count(macros)
    set area(macros) [expr { $area(macros) + $cell_area }]
    continue
  }
  if { [$master getType] in {CORE_ENDCAP CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* $name]
       || [string match FILLER* $name] || [string match DECAP* $name] } {
    incr count(physical)
    set area(physical) [expr { $area(physical) + $cell_area }]
    continue
  }
  incr count(logic)
  set area(logic) [expr { $area(logic) + $cell_area }]
  switch -glob $name {
    *_ASAP7_75t_R { incr count(RVT) }
    *_ASAP7_75t_L { incr count(LVT) }
    *_ASAP7_75t_SL { incr count(SLVT) }
  }
  switch -glob $name {
    SDF* { incr count(scan_flops) }
    DFF* { incr count(plain_flops) }
    ICG* { incr count(clock_gates) }
    DHL* - DLL* { incr count(other_sequential) }
    BUF* - HB* { incr count(buffers) }
  }
}

set report [open $::env(PMC_CELLS_REPORT) w]
puts $report "database $::env(PMC_CELLS_ODB)"
puts $report [format "logic cells %d, area %.1f um2" $count(logic) $area(logic)]
foreach vt {RVT LVT SLVT} {
  puts $report [format "  %-4s %6d  %5.1f%%" $vt $count($vt) [expr { 100.0 * $count($vt) / $count(logic) }]]
}
puts $report "flip-flops: $count(scan_flops) scan, $count(plain_flops) without scan"
puts $report "latches: $count(other_sequential), clock gates: $count(clock_gates), buffers: $count(buffers)"
puts $report [format "macros %d, area %.1f um2" $count(macros) $area(macros)]
puts $report [format "taps and end caps %d, area %.1f um2" $count(physical) $area(physical)]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
if { $core_area > 0 } {
  puts $report [format "core %.1f um2, utilization %.1f%% (all cells and macros over the core)" $core_area \
    [expr { 100.0 * ($area(logic) + $area(macros) + $area(physical)) / $core_area }]]
}
close $report

# SLVT is held to at most PMC_SLVT_LIMIT percent of the logic cells
set slvt_share [expr { 100.0 * $count(SLVT) / $count(logic) }]
if { $slvt_share > $::env(PMC_SLVT_LIMIT) } {
  utl::error FLW 920 [format "SLVT cells are %.1f%% of the logic cells, over %s%%" $slvt_share \
    $::env(PMC_SLVT_LIMIT)]
}
