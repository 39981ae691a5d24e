# Thermal ECO on the release 1.0 final database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PMC_FLOW_DIR)/scan_cells.tcl
read_db $::env(PMC_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(PMC_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PMC_ECO_EDITS)

# Cells of the frozen design, and the way to say what changed
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] 1
}
proc eco_note { text } {
  puts "ECO: $text"
}

proc is_clock_buffer { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  return NULL
}

# Fillers out, every other cell of 1.0 locked to the end, incremental
# routing from the routed state. Only new cells move from here on.
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set touched {}
proc touch { net } {
  global touched
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set touched [$net getName] $net
  }
}

# New nets and cells of the copied cones; new registers are scan twins
foreach name $eco_nets {
  odb::dbNet_create $block [lindex $name 0]
}
foreach cell $eco_cells {
  lassign $cell name master_name
  set twin [scan_twin_name $master_name]
  if { $twin != "" } {
    set master_name $twin
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "ECO: no master $master_name for $name"
  }
  # Bus brackets inside an instance name are escaped in the database, as
  # the netlist reader does for the 1.0 registers; a bare bracket reads as
  # a bus bit in the parasitics and the pins go unannotated
  odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]
}
foreach connection $eco_connections {
  lassign $connection name pin net_name
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "ECO: no net $net_name for $name/$pin"
  }
  [[$block findInst $name] findITerm $pin] connect $net
  touch $net
}
eco_note "[llength $eco_cells] cells and [llength $eco_nets] nets of the patch created, estimate $eco_estimate"

# Changed register inputs take the copied cones; the old cones lose loads
set orphans {}
foreach change $eco_reconnect {
  lassign $change name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  lappend orphans [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  touch [$block findNet $net_name]
}

# Sweep the gates left without a load, back from the old cones
set swept {}
while { [llength $orphans] > 0 } {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if { $net == "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "NULL" } {
    continue
  }
  set master [$driver getMaster]
  if { [$master isSequential] || [$master getType] != "CORE" } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input != "NULL" && [$input getSigType] == "SIGNAL" } {
      lappend orphans [$input getName]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
eco_note "[llength $swept] gates without a load swept"

# Placement of the new cells: each at the centre of the placed cells it
# connects to, repeated so that chains of new cells follow their ends. The
# clock and scan enable nets are left out, being everywhere.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $frozen [$inst getName]] } {
    lappend new_cells $inst
  }
}
set core [$block getCoreArea]
set centre [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
set placed {}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $frozen [$neighbour getName]] || [dict exists $placed [$neighbour getName]] } {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] > 0 } {
      $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if { ![dict exists $placed [$inst getName]] } {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# The global placer spreads the new cells into the free sites near their
# centres; every frozen cell stands as an obstacle. Tap buffers then go
# back beside the frozen driver that they isolate.
global_placement -incremental -density $::env(PMC_ECO_DENSITY)
foreach inst $new_cells {
  if { [string match thermal_eco_tap_buffer_* [$inst getName]] } {
    set source [net_driver [[input_iterm $inst] getNet]]
    if { $source != "NULL" } {
      $inst setLocation {*}[$source getLocation]
    }
  }
}

detailed_placement

# Clock of each new flip-flop: the net that the patched netlist gives it,
# the free clk port or a clock gate's output, followed down its tree to the
# leaf nets. A leaf takes at most PMC_ECO_LEAF_PINS added clock pins; a
# larger group near one leaf gets a new leaf buffer beside it, driven from
# that leaf's input net, so that no frozen leaf carries the load.
proc clock_leaves { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_clock_buffer $inst] } {
        lappend queue [[output_iterm $inst] getNet]
      } elseif { [[$inst getMaster] isSequential] } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance { inst x y } {
  lassign [$inst getLocation] ix iy
  return [expr { abs($ix - $x) + abs($iy - $y) }]
}

set leaf_pins $::env(PMC_ECO_LEAF_PINS)
set groups {}
foreach flop $eco_flops {
  lassign $flop name source where
  set inst [$block findInst $name]
  if { $source == "port" } {
    set root [[$block findBTerm $where] getNet]
  } else {
    set root [[[$block findInst $where] findITerm GCLK] getNet]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set driver [net_driver $leaf]
    set gap [distance $driver $x $y]
    if { $best == "" || $gap < $best_distance } {
      set best $leaf
      set best_distance $gap
    }
  }
  dict lappend groups [$best getName] $inst
}

set leaf_buffers {}
dict for {leaf_name flops} $groups {
  set leaf [$block findNet $leaf_name]
  if { [llength $flops] <= $leaf_pins } {
    foreach inst $flops {
      [$inst findITerm CLK] connect $leaf
    }
    touch $leaf
    eco_note "[llength $flops] new clock pins on leaf $leaf_name"
    continue
  }
  set driver [net_driver $leaf]
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block [$driver getMaster] thermal_eco_clock_buffer_$index]
  set net [odb::dbNet_create $block thermal_eco_clock_net_$index]
  $net setSigType CLOCK
  set parent [[input_iterm $driver] getNet]
  [input_iterm $buffer] connect $parent
  [output_iterm $buffer] connect $net
  set xs {}
  set ys {}
  foreach inst $flops {
    [$inst findITerm CLK] connect $net
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
    [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $buffer setPlacementStatus PLACED
  if { [$leaf getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule [$leaf getNonDefaultRule]
  }
  touch $parent
  touch $net
  lappend leaf_buffers [$buffer getName]
  eco_note "[llength $flops] new clock pins on new leaf buffer [$buffer getName] beside $leaf_name"
}

# Scan: each new flip-flop goes into the chain just ahead of the nearest
# clk flip-flop of 1.0, taking over that flip-flop's scan input and enable
set ring_leaves [clock_leaves [[$block findBTerm ring_clk] getNet]]
set ring_flops {}
foreach leaf $ring_leaves {
  foreach iterm [$leaf getITerms] {
    dict set ring_flops [[$iterm getInst] getName] 1
  }
}
set candidates {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [dict exists $frozen [$inst getName]]
       && ![dict exists $ring_flops [$inst getName]] && [[$inst findITerm SI] getNet] != "NULL" } {
    lappend candidates $inst
  }
}
set taken {}
foreach flop $eco_flops {
  set inst [$block findInst [lindex $flop 0]]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach other $candidates {
    if { [dict exists $taken [$other getName]] } {
      continue
    }
    set gap [distance $other $x $y]
    if { $best == "NULL" || $gap < $best_distance } {
      set best $other
      set best_distance $gap
    }
  }
  dict set taken [$best getName] 1
  set scan_in [[$best findITerm SI] getNet]
  set scan_enable [[$best findITerm SE] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect $scan_enable
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $scan_in
  touch $scan_enable
  touch [[$inst findITerm QN] getNet]
  eco_note "scan: [$inst getName] ahead of [$best getName]"
}

detailed_placement

# Routing of the touched nets alone
proc route_touched { } {
  global block touched rerouted
  dict for {name net} $touched {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    dict set rerouted $name 1
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/thermal_eco_drc.rpt -verbose 1
  set touched {}
}
set rerouted {}
route_touched
eco_note "[dict size $rerouted] nets routed again"

# Timing on extracted wires, every corner read on its own
proc read_extracted_wires { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/thermal_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/thermal_eco.spef
  }
}
proc report_corners { title } {
  foreach corner $::env(CORNERS) {
    puts "ECO: $title, corner $corner"
    report_check_types -max_delay -min_delay -scenes $corner -digits 1
  }
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
}
read_extracted_wires
report_corners "after the patch"

# Repair with every frozen cell kept as it is: new buffers and sizes of
# new cells only, two rounds with the wires extracted between them. Hold
# is repaired to PMC_ECO_HOLD_MARGIN, so that paths of 1.0 that the change
# did not move keep the buffers they have.
foreach inst [$block getInsts] {
  if { [dict exists $frozen [$inst getName]] } {
    set_dont_touch [sta::find_instance [$inst getName]]
  }
}
for { set round 1 } { $round <= 2 } { incr round } {
  set before_repair {}
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(PMC_ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(PMC_ECO_HOLD_MARGIN)
  detailed_placement
  foreach inst [$block getInsts] {
    if { ![dict exists $before_repair [$inst getName]] || ![dict exists $frozen [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  route_touched
  read_extracted_wires
  report_corners "after repair round $round"
}
unset_dont_touch [get_cells *]
eco_note "[dict size $rerouted] nets routed again in all"

# Record of the change for the frozen check and the run record
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $frozen [$inst getName]] } {
    incr added
  }
}
set record [open $::env(PMC_ECO_RECORD) w]
puts $record "estimate $eco_estimate"
puts $record "added $added"
puts $record "swept [llength $swept]"
puts $record "nets_rerouted [dict size $rerouted]"
foreach name $swept {
  puts $record "swept_cell $name"
}
foreach name $leaf_buffers {
  puts $record "leaf_buffer $name"
}
foreach flop $eco_flops {
  puts $record "new_flop [lindex $flop 0]"
}
close $record

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
