# Clock gates and memories before the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc drivers_of_inputs { inst } {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if { [$source isOutputSignal] } {
        dict set drivers [[$source getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}

# Slice of an x position: the four domain slices from the west edge, then
# the east region
set ::pmc_slice_width [expr { round($::env(PMC_SLICE_WIDTH) * $dbu) }]
proc slice_of { x } {
  return [expr { min(4, int($x / $::pmc_slice_width)) }]
}

# Register gates at the centre of their sinks
# The placer puts a gate between its enable logic and its registers. The
# gate is moved to the mean position of the registers that it clocks, so
# that the tree below it stays short; legalization follows below.
set gate_count 0
set spanning 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  set slices {}
  set clocks_macro 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set sink [$iterm getInst]
    if { [[$sink getMaster] isBlock] } {
      set clocks_macro 1
      continue
    }
    set box [$sink getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend xs $x
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict set slices [slice_of $x] 1
  }
  if { $clocks_macro || [llength $xs] == 0 } {
    continue
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  incr gate_count
  if { [dict size $slices] > 1 } {
    incr spanning
    puts "Clock tree: gate [$inst getName] clocks [llength $xs] registers over slices [lsort [dict keys $slices]]"
  }
}
puts "Clock tree: $gate_count register gates moved to the centre of their sinks, $spanning span more than one slice"

# Memories and their gates off the tree
# The tree builder would give the memories a tree of their own, whose
# latency differs from that of the registers around them. A memory whose
# clock comes from a gate has the gate taken off the tree instead, and
# both are later hung one level above the leaf of a register beside the
# memory, preferably one that drives its inputs, so that the two are
# balanced.
set ::pmc_memory_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  set gate [clock_driver $clock_net]
  if { $gate != "" && [string match ICG* [[$gate getMaster] getName]] } {
    set taken [$gate findITerm CLK]
  } else {
    set gate ""
    set taken $clock_pin
  }
  set tree_net [$taken getNet]
  set box [$clock_pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Free-running registers on the tree net, those that drive the memory first
  set feeding [drivers_of_inputs $inst]
  set ranked {}
  foreach iterm [$tree_net getITerms] {
    set peer [$iterm getInst]
    if { ![string match SDF* [[$peer getMaster] getName]] } {
      continue
    }
    set peer_box [$peer getBBox]
    set distance [expr { abs([$peer_box xMin] - $pin_x) + abs([$peer_box yMin] - $pin_y) }]
    set rank [expr { [$peer getName] in $feeding ? 0 : 1 }]
    lappend ranked [list $rank $distance [$peer getName]]
  }
  if { [llength $ranked] == 0 } {
    utl::error FLW 950 "No register shares the clock net [$tree_net getName] of [$inst getName]"
  }
  set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
  set peer [lindex $ranked 0 2]
  dict set ::pmc_memory_clocks [$inst getName] [list $peer [expr { $gate == "" ? "" : [$gate getName] }]]
  $taken disconnect
}
puts "Clock tree: [dict size $::pmc_memory_clocks] memories taken off the clock net"

detailed_placement
