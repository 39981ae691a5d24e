# Floorplan checks of a placed DEF and the flow settings

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PMC_CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set tolerance 0.01

set faults 0
proc fault { text } {
  global faults
  puts "check_floorplan: FAIL $text"
  incr faults
}
proc note { text } {
  puts "check_floorplan: $text"
}
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}
proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}
proc contains { outer inner } {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr { $ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2 }]
}
proc box_of { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Macros by role
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {g_(weight|telem|table)\\?\[([0-9]+)\\?\]} $name -> role index] } {
    dict set macros $role $index $inst
  } else {
    fault "macro $name has no role in the floorplan"
  }
}
foreach {role expected} {weight 8 telem 8 table 2} {
  if { ![dict exists $macros $role] || [dict size [dict get $macros $role]] != $expected } {
    fault "expected $expected $role macros"
    dict set macros $role {}
  }
}

# Utilization at the first placement: cells and macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
}
set utilization [format %.1f [expr { 100.0 * $cell_area / ([$core dx] * double([$core dy])) }]]
set ceiling $::env(PMC_UTILIZATION_CEILING)
note "utilization $utilization%, ceiling $ceiling%"
set routed_check [expr { [info exists ::env(PMC_CHECK_ROUTED)] && $::env(PMC_CHECK_ROUTED) }]
if { $routed_check } {
  note "the ceiling holds at the first placement, and a routed DEF carries fill"
} elseif { $utilization > $ceiling } {
  fault "utilization $utilization% is over the ceiling of $ceiling%"
}

# Macro rows: weights over telemetry, even domains mirrored with pins east,
# odd ones with pins west, an 18 um lane channel in each slice and 1 um
# between slices; telemetry flush with the south edge; tables with pins west
set lane_channel 18.0
set slice_gap 1.0
for { set domain 0 } { $domain < 8 } { incr domain } {
  set expected_orient [expr { $domain % 2 == 0 ? "MY" : "R0" }]
  foreach role {weight telem} {
    if { ![dict exists $macros $role $domain] } {
      continue
    }
    set inst [dict get $macros $role $domain]
    if { [$inst getOrient] != $expected_orient } {
      fault "$role macro $domain is [$inst getOrient], expected $expected_orient"
    }
  }
  if { [dict exists $macros weight $domain] && [dict exists $macros telem $domain] } {
    set weight_box [[dict get $macros weight $domain] getBBox]
    set telem_box [[dict get $macros telem $domain] getBBox]
    if { [$weight_box xMin] != [$telem_box xMin] } {
      fault "weight and telemetry macros of domain $domain are not in one column"
    }
    if { [$telem_box yMin] != [$core yMin] } {
      fault "telemetry macro $domain is not flush with the south edge"
    }
    if { [$weight_box yMin] <= [$telem_box yMax] } {
      fault "weight macro $domain is not above its telemetry macro"
    }
  }
}
for { set domain 0 } { $domain < 7 } { incr domain } {
  if { ![dict exists $macros weight $domain] || ![dict exists $macros weight [expr { $domain + 1 }]] } {
    continue
  }
  set west_box [[dict get $macros weight $domain] getBBox]
  set east_box [[dict get $macros weight [expr { $domain + 1 }]] getBBox]
  set gap [um [expr { [$east_box xMin] - [$west_box xMax] }]]
  set expected [expr { $domain % 2 == 0 ? $lane_channel : $slice_gap }]
  if { abs($gap - $expected) > 0.1 } {
    fault [format "gap between weight macros %d and %d is %.2f um, expected %.1f" $domain \
      [expr { $domain + 1 }] $gap $expected]
  }
}
if { [dict exists $macros weight 0] && [[[dict get $macros weight 0] getBBox] xMin] != [$core xMin] } {
  fault "the west slice does not start at the west edge"
}
dict for {index inst} [dict get $macros table] {
  if { [$inst getOrient] != "R0" } {
    fault "table macro $index is [$inst getOrient], expected R0 with pins west"
  }
  if { [dict exists $macros weight 7]
       && [[$inst getBBox] xMin] <= [[[dict get $macros weight 7] getBBox] xMax] } {
    fault "table macro $index is not in the east region"
  }
}

# Keep-outs: a placement blockage over each macro halo, and no cell in it
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_of [$blockage getBBox]]
}
set halos {}
foreach inst [concat [dict values [dict get $macros weight]] [dict values [dict get $macros telem]] \
  [dict values [dict get $macros table]]] {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set halo [list [expr { max($x1 - $halo_x, [$core xMin]) }] [expr { max($y1 - $halo_y, [$core yMin]) }] \
    [expr { min($x2 + $halo_x, [$core xMax]) }] [expr { min($y2 + $halo_y, [$core yMax]) }]]
  lappend halos [list [$inst getName] $halo]
  set covered 0
  foreach blockage $blockages {
    if { [contains $blockage $halo] } {
      set covered 1
    }
  }
  if { !$covered } {
    fault "no placement blockage covers the halo of [$inst getName]"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "NONE" } {
    continue
  }
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set centre [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
  foreach entry $halos {
    lassign $entry name halo
    if { [contains $halo [concat $centre $centre]] } {
      if { $intruders < 10 } {
        fault "cell [$inst getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
if { $intruders > 10 } {
  fault "[expr { $intruders - 10 }] more cells lie in macro halos"
}

# Pin sides
proc edge_of { box } {
  global core
  lassign $box x1 y1 x2 y2
  if { $y2 >= [$core yMax] } { return north }
  if { $y1 <= [$core yMin] } { return south }
  if { $x2 >= [$core xMax] } { return east }
  if { $x1 <= [$core xMin] } { return west }
  return inside
}
set expected_edge {}
foreach port {evt_count idle_clkstop_req idle_flush_req idle_pgate_req idle_clkstop_ack idle_flush_ack
  idle_pgate_ack} {
  dict set expected_edge $port north
}
foreach port {vf_index vf_ratio vf_valid vreg_cmd vreg_valid vreg_ready} {
  dict set expected_edge $port east
}
foreach port {therm_temp ring_in_data ring_in_frame ring_in_valid ring_out_data ring_out_frame
  ring_out_valid clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in scan_out bist_mode bist_start
  bist_done bist_fail} {
  dict set expected_edge $port south
}
set min_layer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set pin_box {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} port
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      fault "port $name is not placed"
    }
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  dict set pin_box $name [box_of $box]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set level [[$box getTechLayer] getRoutingLevel]
  if { $level < $min_layer || $level > $max_layer } {
    fault "port $name is on [[$box getTechLayer] getName], outside the signal layers"
  }
  set edge [edge_of [box_of $box]]
  if { ![dict exists $expected_edge $port] } {
    fault "port $name has no side in the plan"
  } elseif { $edge != [dict get $expected_edge $port] } {
    fault "port $name is on the $edge edge, expected [dict get $expected_edge $port]"
  }
}

# Outline, pins and M7 bands against the reference of the release this
# layout must replace
proc um_box { box } {
  return [join [lmap value $box { format %.3f [um $value] }] " "]
}
proc shape_count { count } {
  return [expr { $count > 1 ? "$count shapes" : "$count shape" }]
}
proc shape_change { name reference found } {
  set missing {}
  set extra $found
  foreach shape $reference {
    set index [lsearch -exact $extra $shape]
    if { $index < 0 } {
      lappend missing $shape
    } else {
      set extra [lreplace $extra $index $index]
    }
  }
  if { [llength $missing] == 1 && [llength $extra] == 1 } {
    lassign [lindex $missing 0] old_layer ox1 oy1 ox2 oy2
    lassign [lindex $extra 0] new_layer nx1 ny1 nx2 ny2
    set notes {}
    if { $new_layer ne $old_layer } {
      lappend notes "is on $new_layer, the reference on $old_layer"
    }
    if { $nx2 - $nx1 != $ox2 - $ox1 || $ny2 - $ny1 != $oy2 - $oy1 } {
      lappend notes [format "resized from %.3f x %.3f to %.3f x %.3f um" [um [expr { $ox2 - $ox1 }]] \
        [um [expr { $oy2 - $oy1 }]] [um [expr { $nx2 - $nx1 }]] [um [expr { $ny2 - $ny1 }]]]
    }
    set dx [expr { ($nx1 + $nx2 - $ox1 - $ox2) / 2.0 }]
    set dy [expr { ($ny1 + $ny2 - $oy1 - $oy2) / 2.0 }]
    if { $dx != 0 || $dy != 0 } {
      lappend notes [format "moved by %.3f, %.3f um" [um $dx] [um $dy]]
    }
    fault "pin $name [join $notes {, }] ($old_layer [um_box [list $ox1 $oy1 $ox2 $oy2]] um in the reference)"
    return
  }
  set notes {}
  if { [llength $missing] > 0 } {
    set first [lindex $missing 0]
    lappend notes "[shape_count [llength $missing]] of the reference missing, the first [lindex $first 0]\
      [um_box [lrange $first 1 4]] um"
  }
  if { [llength $extra] > 0 } {
    set first [lindex $extra 0]
    lappend notes "[shape_count [llength $extra]] not in the reference, the first [lindex $first 0]\
      [um_box [lrange $first 1 4]] um"
  }
  fault "pin $name: [join $notes {; }]"
}

set reference_pins {}
set reference_ports {}
set reference_shapes {}
set reference_bands {}
if { ![info exists ::env(PMC_REFERENCE_PINS)] || ![file readable $::env(PMC_REFERENCE_PINS)] } {
  fault "no reference of pins and outline to hold the layout to (PMC_REFERENCE_PINS)"
} else {
  set stream [open $::env(PMC_REFERENCE_PINS)]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      units { set reference_units [lindex $fields 1] }
      die { set reference_die [lrange $fields 1 4] }
      pin { dict set reference_pins [lindex $fields 1] [lrange $fields 2 3] }
      port { dict incr reference_ports [lindex $fields 1] }
      shape { dict lappend reference_shapes [lindex $fields 1] [lrange $fields 2 6] }
      m7_band { lappend reference_bands [lrange $fields 1 4] }
      m7_opening {}
      default { fault "reference line not understood: $line" }
    }
  }
  close $stream
  note "reference $::env(PMC_REFERENCE_PINS): [dict size $reference_pins] pins,\
    [llength $reference_bands] M7 bands"

  if { ![info exists reference_units] || $reference_units != $dbu || ![info exists reference_die] } {
    fault "the reference has no die area in $dbu database units per um"
  } elseif { [box_of [$block getDieArea]] ne $reference_die } {
    fault "die area [um_box [box_of [$block getDieArea]]] um, the reference [um_box $reference_die] um"
  }

  set equal 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![dict exists $reference_pins $name] } {
      fault "pin $name is not in the reference"
      continue
    }
    lassign [dict get $reference_pins $name] direction use
    set faults_before $faults
    if { [$bterm getIoType] ne $direction } {
      fault "pin $name is [$bterm getIoType], the reference $direction"
    }
    if { [$bterm getSigType] ne $use } {
      fault "pin $name is used as [$bterm getSigType], the reference $use"
    }
    set ports [llength [$bterm getBPins]]
    set expected_ports [expr { [dict exists $reference_ports $name] ? [dict get $reference_ports $name] : 0 }]
    if { $ports != $expected_ports } {
      fault "pin $name has $ports ports, the reference $expected_ports"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [concat [[$box getTechLayer] getName] [box_of $box]]
      }
    }
    set expected_shapes [expr { [dict exists $reference_shapes $name] ? [dict get $reference_shapes $name] : {} }]
    if { [lsort $shapes] ne [lsort $expected_shapes] } {
      shape_change $name $expected_shapes $shapes
    }
    if { $faults == $faults_before } {
      incr equal
    }
  }
  foreach name [dict keys $reference_pins] {
    if { [$block findBTerm $name] == "NULL" } {
      fault "pin $name of the reference is missing"
    }
  }
  note "pins: $equal of [dict size $reference_pins] as in the reference"

  set m7 [$tech findLayer M7]
  set layout_bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $m7 } {
      lappend layout_bands [box_of $box]
    }
  }
  foreach band [lsort $reference_bands] {
    if { $band ni $layout_bands } {
      fault "M7 band [um_box $band] um of the reference is missing"
    }
  }
  foreach band [lsort $layout_bands] {
    if { $band ni $reference_bands } {
      fault "M7 band [um_box $band] um is not in the reference"
    }
  }
}

# North pins over their own domain, in domain order
for { set domain 0 } { $domain < 8 } { incr domain } {
  set even [expr { $domain - $domain % 2 }]
  if { ![dict exists $macros weight $even] || ![dict exists $macros weight [expr { $even + 1 }]] } {
    continue
  }
  set west [[[dict get $macros weight $even] getBBox] xMin]
  set east [[[dict get $macros weight [expr { $even + 1 }]] getBBox] xMax]
  set middle [expr { ($west + $east) / 2 }]
  if { $domain % 2 == 1 } {
    set west $middle
  } else {
    set east $middle
  }
  set names [list "idle_clkstop_req\[$domain\]" "idle_pgate_ack\[$domain\]"]
  for { set bit [expr { 32 * $domain }] } { $bit < 32 * ($domain + 1) } { incr bit } {
    lappend names "evt_count\[$bit\]"
  }
  foreach name $names {
    if { [dict exists $pin_box $name] } {
      lassign [dict get $pin_box $name] x1 y1 x2 y2
      set centre [expr { ($x1 + $x2) / 2 }]
      if { $centre < $west || $centre > $east } {
        fault "port $name lies outside the north edge of domain $domain"
      }
    }
  }
}

# clk in the middle of the east region's south edge
if { [dict exists $macros weight 7] && [dict exists $pin_box clk] } {
  set east_x [[[dict get $macros weight 7] getBBox] xMax]
  set middle [expr { ($east_x + [$core xMax]) / 2 }]
  lassign [dict get $pin_box clk] x1 y1 x2 y2
  if { abs(($x1 + $x2) / 2 - $middle) > 1.5 * $dbu } {
    fault [format "clk is at x = %.2f um, not in the middle of the east region (%.2f um)" \
      [um [expr { ($x1 + $x2) / 2 }]] [um $middle]]
  }
}

# Routing layers of the flow
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  fault "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M7"
}
# Signal wires, where the DEF has any, stay on those layers (a via from
# a pin on M1 is no wire)
set stream [open $::env(PMC_CHECK_DEF)]
set in_nets 0
set routed 0
set wire_layers {}
set m7_wire_x {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^NETS } $line] } {
    set in_nets 1
  } elseif { [regexp {^END NETS} $line] } {
    break
  } elseif { $in_nets } {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(\S+) +\([^)]*\) +\(} $line] {
      dict incr wire_layers $layer
    }
    foreach {match x} [regexp -all -inline {(?:ROUTED|NEW) +M7 +\( +(-?[0-9]+) } $line] {
      lappend m7_wire_x $x
    }
    if { [string match "*ROUTED*" $line] } {
      incr routed
    }
  }
}
close $stream
dict for {layer_name shapes} $wire_layers {
  set level [[$tech findLayer $layer_name] getRoutingLevel]
  if { $level < $min_layer || $level > $max_layer } {
    fault "$shapes signal wires are routed on $layer_name"
  }
}
note "$routed signal nets carry wires"

# M7 reservation: evenly spaced bands of one third of the tracks, with no
# supply shape on M7 inside them
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend bands [box_of $box]
  }
}
set bands [lsort -integer -index 0 $bands]
if { [llength $bands] < 2 } {
  fault "the M7 reservation has [llength $bands] bands"
} else {
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set reserved 0
  set widths {}
  set pitches {}
  set previous ""
  foreach band $bands {
    lassign $band x1 y1 x2 y2
    if { $y1 > [$core yMin] || $y2 < [$core yMax] } {
      fault [format "M7 band at x = %.3f um does not span the core" [um $x1]]
    }
    incr reserved [expr { round(double($x2 - $x1) / $step) }]
    lappend widths [expr { $x2 - $x1 }]
    if { $previous != "" } {
      lappend pitches [expr { $x1 - $previous }]
    }
    set previous $x1
  }
  if { [llength [lsort -unique $widths]] != 1 || [llength [lsort -unique $pitches]] != 1 } {
    fault "the M7 bands are not evenly spaced"
  }
  set share [expr { 100.0 * $reserved / $count }]
  note [format "M7 reservation: %d bands, %d of %d tracks (%.1f%%)" [llength $bands] $reserved $count $share]
  if { $share < 100.0 / 3 - 2.0 || $share > 100.0 / 3 + 2.0 } {
    fault [format "M7 reservation holds %.1f%% of the tracks, not a third" $share]
  }
  set inside 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      fault "no supply net $net_name"
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via == "NULL" } {
            set via [$sbox getBlockVia]
          }
          if { [$via getBottomLayer] != $m7 && [$via getTopLayer] != $m7 } {
            continue
          }
        } elseif { [$sbox getTechLayer] != $m7 } {
          continue
        }
        foreach band $bands {
          if { [overlaps [box_of $sbox] $band] } {
            incr inside
          }
        }
      }
    }
  }
  if { $inside > 0 } {
    fault "$inside supply shapes on M7 lie in reserved bands"
  }

  # Signal wires on M7 run north-south, so the x of their first point
  # tells whether they lie in a band
  set wires_inside 0
  foreach x $m7_wire_x {
    foreach band $bands {
      if { $x > [lindex $band 0] && $x < [lindex $band 2] } {
        incr wires_inside
      }
    }
  }
  if { [llength $m7_wire_x] > 0 } {
    note "M7 signal wires: [llength $m7_wire_x], $wires_inside of them in reserved bands"
  }
  if { $wires_inside > 0 } {
    fault "$wires_inside signal wires on M7 lie in reserved bands"
  }
}

# Scan chains, once stitched: eight chains from scan_in to scan_out, within
# 10% of each other in length. From a net, the next stage is the nearest
# SI pin of a scan flip-flop, or the chain's scan_out, through buffers,
# inverters or lockup latches. Timing repair can hang a scan input deep in
# the inverter tree of a busy output, so the search goes twelve levels.
proc next_scan_stage { net chain } {
  set front [list $net]
  set seen [dict create $net 1]
  for { set depth 0 } { $depth <= 12 && [llength $front] > 0 } { incr depth } {
    set next_front {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] == "scan_out\[$chain\]" } {
          return [list end {}]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if { [string match SDF* $master_name] && [[$iterm getMTerm] getName] == "SI" } {
          return [list flop $inst]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|DHL|DLL)} [[$inst getMaster] getName]] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL"
               && ![dict exists $seen [$output getNet]] } {
            dict set seen [$output getNet] 1
            lappend next_front [$output getNet]
          }
        }
      }
    }
    set front $next_front
  }
  return {}
}
set stitched 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] != "NULL" } {
    incr stitched
  }
}
if { $stitched == 0 } {
  note "scan chains are not stitched yet"
} else {
  set lengths {}
  set most [llength [$block getInsts]]
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      fault "scan_in\[$chain\] drives no chain"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set reaches_out 0
    while { $length <= $most } {
      lassign [next_scan_stage $net $chain] kind inst
      if { $kind == "end" } {
        set reaches_out 1
        break
      }
      if { $kind != "flop" } {
        break
      }
      incr length
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        break
      }
    }
    if { !$reaches_out } {
      fault "scan chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  note "scan chains: $lengths flip-flops, $stitched stitched in all"
  if { [llength $lengths] == 8 } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if { $longest - $shortest > 0.1 * $longest } {
      fault "scan chain lengths $shortest to $longest differ by more than 10%"
    }
  }
}

if { $faults > 0 } {
  puts "check_floorplan: $faults faults in $::env(PMC_CHECK_DEF)"
  exit 1
}
puts "check_floorplan: pass, $::env(PMC_CHECK_DEF)"
