# Idle handshake registers under their pins

# The north budget leaves 290 ps inside the block for an acknowledge, so
# each domain's request and ack_q registers are fenced into a strip at the
# north edge below that domain's six handshake pins. The pins are placed by
# now, so the fence cannot move them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr { round($::env(PMC_IDLE_FENCE_DEPTH) * $dbu) }]
set margin [expr { round($::env(PMC_IDLE_FENCE_MARGIN) * $dbu) }]

for { set domain 0 } { $domain < 8 } { incr domain } {
  set west {}
  set east {}
  foreach handshake {idle_clkstop_req idle_clkstop_ack idle_flush_req idle_flush_ack idle_pgate_req
    idle_pgate_ack} {
    set bterm [$block findBTerm "$handshake\[$domain\]"]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend west [$box xMin]
        lappend east [$box xMax]
      }
    }
  }
  set x1 [expr { max([tcl::mathfunc::min {*}$west] - $margin, [$core xMin]) }]
  set x2 [expr { min([tcl::mathfunc::max {*}$east] + $margin, [$core xMax]) }]
  set y2 [$core yMax]
  set y1 [expr { $y2 - $depth }]

  set region [odb::dbRegion_create $block "idle_fence_$domain"]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region "idle_handshake_$domain"]
  set members 0
  foreach inst [$block getInsts] {
    if { [regexp {^g_idle\\?\[([0-9]+)\\?\]\.u_idle\.(request|ack_q)\\?\[} [$inst getName] -> owner]
         && $owner == $domain } {
      $group addInst $inst
      incr members
    }
  }
  if { $members != 6 } {
    error "idle fence $domain holds $members registers, expected 6"
  }
  puts [format "Idle fence %d: %.2f to %.2f um, %.2f um deep, %d registers" $domain \
    [expr { $x1 / double($dbu) }] [expr { $x2 / double($dbu) }] [expr { $depth / double($dbu) }] $members]
}
