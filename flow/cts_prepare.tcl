# Memories off the clock net while the tree is built

# The tree builder would give the memories a tree of their own, whose
# latency differs from that of the registers around them. Each memory is
# taken off and later hung on the leaf of a register beside it, preferably
# one that drives its inputs, so that the two are balanced.
set block [ord::get_db_block]
set ::pmc_memory_clocks {}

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

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  set box [$clock_pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Registers on the same clock net, those that drive the memory first
  set feeding [drivers_of_inputs $inst]
  set ranked {}
  foreach iterm [$clock_net getITerms] {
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
    utl::error FLW 950 "No register shares the clock net [$clock_net getName] of [$inst getName]"
  }
  set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
  set peer [lindex $ranked 0 2]
  dict set ::pmc_memory_clocks [$inst getName] $peer
  $clock_pin disconnect
}
puts "Clock tree: [dict size $::pmc_memory_clocks] memories taken off the clock net"
