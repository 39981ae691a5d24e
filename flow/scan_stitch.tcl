# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height [expr { round(2.7 * $dbu) }]

# Port behind a clock pin, through clock gates and buffers
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$driver findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_first_stage { inst } {
  return [string match *sync_meta* [$inst getName]]
}

# Order of a group: north in y bands over its west half, then south over
# its east half, so that the chain starts and ends near the south edge
proc snake_order { entries band_height } {
  if { [llength $entries] < 2 } {
    return $entries
  }
  set by_x [lsort -integer -index 1 $entries]
  set half [expr { [llength $by_x] / 2 }]
  set order {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr { [lindex $entry 2] / $band_height }] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $direction == "down" } {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if { $flip } {
        set row [lreverse $row]
      }
      set flip [expr { !$flip }]
      lappend order {*}$row
    }
  }
  return $order
}

# Nearest-neighbour order from a start point
proc nearest_order { entries x y } {
  set order {}
  while { [llength $entries] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr { abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order $entry
    lassign $entry inst x y
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output may
# feed nothing but its second stage in functional mode, and ends on a
# register with a reset, so that scan_out is known from reset: a gated
# register without one stays unknown until its gate first opens. The last
# register that fits the pattern, else any other, moves to the end.
proc move_to_end { order pattern } {
  set last -1
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $order $index 0]
    if { [is_first_stage $inst] } {
      continue
    }
    if { [string match $pattern [$inst getName]] } {
      set last $index
      break
    }
    if { $last < 0 } {
      set last $index
    }
  }
  if { $last < 0 || $last == [llength $order] - 1 } {
    return $order
  }
  set entry [lindex $order $last]
  return [concat [lreplace $order $last $last] [list $entry]]
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_input { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Registers by clock
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [centre $inst] x y
  switch $port {
    clk { lappend clk_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { utl::error FLW 940 "Scan: [$inst getName] is clocked from '$port', neither clk nor ring_clk" }
  }
}
set total [expr { [llength $clk_flops] + [llength $ring_flops] }]

# Equal lengths; the east chain also takes the ring_clk registers
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend lengths [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
}
set lengths [lsort -integer -decreasing $lengths]
set clk_shares [lreplace $lengths end end [expr { [lindex $lengths end] - [llength $ring_flops] }]]

# Groups of clk registers in strips west to east
set by_x [lsort -integer -index 1 $clk_flops]
set start 0
set groups {}
foreach share $clk_shares {
  lappend groups [lrange $by_x $start [expr { $start + $share - 1 }]]
  incr start $share
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain length first last lockup wire_um"

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [move_to_end [snake_order [lindex $groups $chain] $band_height] *_SDFF*]
  set lockup ""
  if { $chain == $chain_count - 1 && [llength $ring_flops] > 0 } {
    lassign [lindex $order end] last_inst x y
    set ring_order [move_to_end [nearest_order $ring_flops $x $y] $::env(PMC_SCAN_RING_END)]

    # Lockup latch, open while clk is low, so that the ring_clk registers
    # take the last clk bit half a cycle late in shift
    set lockup [odb::dbInst_create $block $latch_master scan_lockup_latch]
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect $clock_net
  }

  # Scan input, then each register's QN into the next one's SI
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  set wire 0
  set previous ""
  set stages $order
  if { $lockup != "" } {
    set stages [concat $order [list [list $lockup {*}[centre $lockup]]] $ring_order]
  }
  foreach entry $stages {
    lassign $entry inst x y
    if { $inst == $lockup } {
      connect_input $inst D $net
      set net [output_net $block $inst Q]
    } else {
      connect_input $inst SI $net
      connect_input $inst SE $scan_enable
      set net [output_net $block $inst QN]
    }
    if { $previous != "" } {
      set wire [expr { $wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    }
    set previous [list $x $y]
  }

  # Scan output: its port buffer takes the last QN in place of the tie
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "" && [string match BUF* [[$driver getMaster] getName]] } {
    set tie_net [[$driver findITerm A] getNet]
    connect_input $driver A $net
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    if { $driver != "" } {
      utl::error FLW 941 "Scan: scan_out\[$chain\] is driven by [[$driver getMaster] getName], not a buffer"
    }
    $bterm disconnect
    $bterm connect $net
  }

  if { $lockup != "" } {
    $lockup setDoNotTouch 1
  }

  set length [expr { [llength $stages] - ($lockup != "" ? 1 : 0) }]
  set first [[lindex $stages 0 0] getName]
  set last [[lindex $stages end 0] getName]
  puts $report [format "%d %d %s %s %s %.0f" $chain $length $first $last \
    [expr { $lockup != "" ? [$lockup getName] : "-" }] [expr { $wire / double($dbu) }]]
  puts [format "Scan: chain %d, %d flip-flops, %.0f um between them" $chain $length [expr { $wire / double($dbu) }]]
}
close $report

# Clock gates already take scan_en; every SE pin is now tied to it
set open_enables 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    incr open_enables
  }
}
if { $open_enables > 0 } {
  utl::error FLW 942 "Scan: $open_enables scan flip-flops left out of the chains"
}
global_connect
