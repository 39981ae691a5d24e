# CI checks of a placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMC_CHECK_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set faults 0
proc fault { text } {
  global faults
  puts "CI check fault: $text"
  incr faults
}

# Constraints. check_setup also lists endpoints that only a delay limit
# times (synchronizer inputs), which have a slack and pass. Scan inputs
# that wait for the stitcher have no net yet and are counted apart.
set setup_report $::env(PMC_CHECK_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set stream [open $setup_report]
set unconstrained 0
set limited 0
set unstitched 0
while { [gets $stream line] >= 0 } {
  if { ![regexp {^\s+(\S+)$} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    incr unconstrained
  } elseif { [get_property $pin lib_pin_name] in {SE SI}
             && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]
             && [get_nets -quiet -of_objects $pin] in {"" NULL} } {
    incr unstitched
  } elseif { abs([get_property $pin slack_max]) < 1e20 } {
    incr limited
  } else {
    if { $unconstrained < 10 } {
      puts "CI check: unconstrained endpoint $pin_name"
    }
    incr unconstrained
  }
}
close $stream
puts "CI checks: $unstitched scan inputs wait for stitching, $limited endpoints are timed by delay limits alone"
if { $unconstrained > 0 } {
  fault "$unconstrained unconstrained endpoints (see $setup_report)"
}

# Macros: placed, fixed, on the manufacturing grid, inside the core,
# apart from each other, and with their pins on the routing tracks
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {LOCKED FIRM} } {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fault "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
       || [$box yMax] > [$core yMax] } {
    fault "macro $name lies outside the core"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set track_grid [$block findTrackGrid $layer]
      if { [$layer getDirection] == "HORIZONTAL" } {
        lassign [$track_grid getGridPatternY 0] origin count step
        set centre [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      } else {
        lassign [$track_grid getGridPatternX 0] origin count step
        set centre [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
      }
      if { ($centre - $origin) % $step != 0 } {
        incr off_track
      }
    }
  }
  if { $off_track > 0 } {
    fault "macro $name has $off_track pin shapes off the routing tracks"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box_a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set box_b [[lindex $macros $j] getBBox]
    if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
         && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on VDD or VSS, and both grids joined up
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $expected } {
      if { $open_pins < 10 } {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr open_pins
    }
  }
}
if { $open_pins > 10 } {
  fault "[expr { $open_pins - 10 }] more supply pins are not on the grid"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name \
      -error_file $::env(PMC_CHECK_DIR)/power_grid_$net_name.rpt } message] } {
    fault "supply grid $net_name is not joined up: $message"
  }
}

puts "CI checks: $faults faults"
if { $faults > 0 } {
  utl::error FLW 930 "CI checks failed"
}
