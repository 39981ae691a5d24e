# Spare-cell clusters on the routed database, before fill

# Clusters stand on a diamond lattice whose points lie PMC_SPARE_PITCH
# apart along x and y, every other point taken, so that every point of the
# core is within one pitch (Manhattan) of a lattice point. Each cluster's
# cells go on the free sites nearest its point. No existing cell moves.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set ::clock_tree_built 1
set ::PMC_MODE func
read_sdc $::env(PMC_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { round($::env(PMC_SPARE_PITCH) * $dbu) }]
set reach [expr { round($::env(PMC_SPARE_REACH) * $dbu) }]
set search [expr { round($::env(PMC_SPARE_SEARCH) * $dbu) }]

# Extracted wires at each corner, for the slack before and after
proc report_slack { title } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/spares_[string map {" " _} $title].spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach corner $::env(CORNERS) {
    puts [format "spares: %s, corner %s, setup %.1f ps, hold %.1f ps" $title $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_slack "before"

# Cluster contents
set types {}
set file [open $::env(PMC_SPARE_TYPES)]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  lassign $line type master_name count
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "spares: no master $master_name"
  }
  lappend types [list $type $master $count]
}
close $file

# Free sites: rows, less every placed cell, hard and partial blockages
# (macro halos and channel mouths) and the halos of the macros
set blocked {}
set hard {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$blockage getMaxDensity] == 0.0 && ![$blockage isSoft] } {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      lappend blocked [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set site_width [lindex $rows 0 5]
set row_height [expr { [lindex $rows 0 3] - [lindex $rows 0 1] }]

# Occupied intervals by row bottom
set occupied [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc overlaps_blocked { x1 y1 x2 y2 { boxes blocked } } {
  foreach box [set ::$boxes] {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 } {
      return 1
    }
  }
  return 0
}

# Free positions of a cell WIDTH wide within RADIUS (Manhattan) of a
# point, one for each gap, the nearest first: {distance x y orient}
proc free_spots { px py width radius } {
  set spots {}
  foreach row $::rows {
    lassign $row rx1 ry1 rx2 ry2 orient
    set dy [expr { abs(($ry1 + $ry2) / 2 - $py) }]
    if { $dy > $radius } {
      continue
    }
    set lo [expr { max($rx1, $px - $radius) }]
    set hi [expr { min($rx2, $px + $radius) }]
    if { $hi - $lo < $width } {
      continue
    }
    set taken {}
    if { [dict exists $::occupied $ry1] } {
      set taken [lsort -integer -index 0 [dict get $::occupied $ry1]]
    }
    # Gaps between the taken intervals inside [lo, hi]
    set start $rx1
    foreach interval [concat $taken [list [list $rx2 $rx2]]] {
      lassign $interval x1 x2
      set gap_lo [expr { max($start, $lo) }]
      set gap_hi [expr { min($x1, $hi) }]
      if { $gap_hi - $gap_lo >= $width } {
        # Site-aligned position nearest the point's column
        set want [expr { $px - $width / 2 }]
        set want [expr { min(max($want, $gap_lo), $gap_hi - $width) }]
        set x [expr { $rx1 + (($want - $rx1 + $::site_width - 1) / $::site_width) * $::site_width }]
        if { $x + $width > $gap_hi } {
          set x [expr { $rx1 + (($want - $rx1) / $::site_width) * $::site_width }]
        }
        if { $x >= $gap_lo && $x + $width <= $gap_hi &&
             ![overlaps_blocked $x $ry1 [expr { $x + $width }] $ry2] } {
          set distance [expr { abs($x + $width / 2 - $px) + $dy }]
          if { $distance <= $radius } {
            lappend spots [list $distance $x $ry1 $orient]
          }
        }
      }
      set start [expr { max($start, $x2) }]
    }
  }
  return [lsort -integer -index 0 $spots]
}

proc nearest_free { px py width radius } {
  return [lindex [free_spots $px $py $width $radius] 0]
}

# One cluster near a point: its centre on a free site within RADIUS of
# the point, the nearest first at which every cell of the cluster finds a
# free site within SEARCH of it, the widest cell first. Returns the cells
# placed, or {} if no centre served.
set cluster_count 0
set spare_centres [dict create]
proc try_cluster { cells px py } {
  set spots {}
  foreach cell $cells {
    lassign $cell name i master
    set spot [nearest_free $px $py [$master getWidth] $::search]
    if { $spot == {} } {
      foreach placed $spots {
        lassign $placed - - x y - master
        set intervals [dict get $::occupied $y]
        set index [lsearch -exact $intervals [list $x [expr { $x + [$master getWidth] }]]]
        dict set ::occupied $y [lreplace $intervals $index $index]
      }
      return {}
    }
    lassign $spot - x y orient
    dict lappend ::occupied $y [list $x [expr { $x + [$master getWidth] }]]
    lappend spots [list $name $i $x $y $orient $master]
  }
  return $spots
}

proc place_cluster { px py radius } {
  set cells {}
  foreach type $::types {
    lassign $type name master count
    for { set i 0 } { $i < $count } { incr i } {
      lappend cells [list $name $i $master]
    }
  }
  set cells [lsort -decreasing -integer -command { apply { { a b } {
    expr { [[lindex $a 2] getWidth] - [[lindex $b 2] getWidth] } } } } $cells]
  set widest [[lindex $cells 0 2] getWidth]
  set spots {}
  foreach centre [lrange [free_spots $px $py $widest $radius] 0 40] {
    set spots [try_cluster $cells [expr { [lindex $centre 1] + $widest / 2 }] \
      [expr { [lindex $centre 2] + $::row_height / 2 }]]
    if { $spots != {} } {
      break
    }
  }
  if { $spots == {} } {
    return {}
  }
  incr ::cluster_count
  set cluster $::cluster_count
  foreach spot $spots {
    lassign $spot name i x y orient master
    if { $name == "tiehi" || $name == "tielo" } {
      set inst_name spare_c${cluster}_$name
    } else {
      set inst_name spare_c${cluster}_$name$i
    }
    set inst [odb::dbInst_create $::block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend ::spare_centres $name [list [expr { $x + [$master getWidth] / 2 }] \
      [expr { $y + $::row_height / 2 }]]
  }
  return $spots
}

global_route -start_incremental

# Lattice over the core, every other point
set core [$block getCoreArea]
set columns [expr { ([$core xMax] - [$core xMin]) / $pitch + 1 }]
set lines [expr { ([$core yMax] - [$core yMin]) / $pitch + 1 }]
set x0 [expr { [$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2 }]
set y0 [expr { [$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2 }]
set skipped 0
for { set j 0 } { $j < $lines } { incr j } {
  for { set i [expr { $j % 2 }] } { $i < $columns } { incr i 2 } {
    set px [expr { $x0 + $i * $pitch }]
    set py [expr { $y0 + $j * $pitch }]
    if { [place_cluster $px $py $search] == {} } {
      puts [format "spares: no room at lattice point %.2f %.2f um" [expr { double($px) / $dbu }] \
        [expr { double($py) / $dbu }]]
      incr skipped
    }
  }
}
puts "spares: $cluster_count clusters on the lattice, $skipped lattice points without room"

# Sites that no cluster of each type reaches within PMC_SPARE_REACH get a
# cluster of their own, nearest sites first, on a grid of sample points
proc farthest_gap { } {
  set worst {}
  foreach row $::rows {
    lassign $row rx1 ry1 rx2 ry2
    set y [expr { ($ry1 + $ry2) / 2 }]
    if { ($y - $::row_height / 2) % ($::row_height * 8) != 0 } {
      continue
    }
    for { set x [expr { $rx1 + $::site_width / 2 }] } { $x < $rx2 } { incr x [expr { $::site_width * 40 }] } {
      if { [overlaps_blocked $x $ry1 [expr { $x + 1 }] $ry2 hard] } {
        continue
      }
      set miss 0
      dict for {type centres} $::spare_centres {
        set nearest {}
        foreach centre $centres {
          set d [expr { abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) }]
          if { $nearest == {} || $d < $nearest } {
            set nearest $d
          }
        }
        if { $nearest > $miss } {
          set miss $nearest
        }
      }
      if { $miss > $::reach && ($worst == {} || $miss > [lindex $worst 0]) } {
        set worst [list $miss $x $y]
      }
    }
  }
  return $worst
}
set added 0
while { [set gap [farthest_gap]] != {} } {
  lassign $gap miss x y
  if { [place_cluster $x $y [expr { $reach - $search }]] == {} } {
    error [format "spares: no room for a cluster near %.2f %.2f um, %.2f um from the nearest spare" \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { double($miss) / $dbu }]]
  }
  incr added
}
puts "spares: $added clusters added where the lattice left sites further than $::env(PMC_SPARE_REACH) um"

# Ties: every spare input on its cluster's tie-high or tie-low net
set tie_high_types {nand2 aoi22}
set tied 0
for { set cluster 1 } { $cluster <= $cluster_count } { incr cluster } {
  set high [odb::dbNet_create $block spare_c${cluster}_hi]
  set low [odb::dbNet_create $block spare_c${cluster}_lo]
  [[$block findInst spare_c${cluster}_tiehi] findITerm H] connect $high
  [[$block findInst spare_c${cluster}_tielo] findITerm L] connect $low
  foreach type $types {
    lassign $type name master count
    if { $name == "tiehi" || $name == "tielo" } {
      continue
    }
    for { set i 0 } { $i < $count } { incr i } {
      set inst [$block findInst spare_c${cluster}_$name$i]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] != "INPUT" || [lsearch {POWER GROUND} [$mterm getSigType]] >= 0 } {
          continue
        }
        if { [lsearch -exact $tie_high_types $name] >= 0 } {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
        incr tied
      }
    }
  }
}
global_connect
puts "spares: $tied spare inputs tied"
orfs_write_db $::env(RESULTS_DIR)/6_1_spares_placed.odb

# Tie nets routed; the router may move neighbouring wires
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/6_2_spares_routed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_slack "after"

set area 0.0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
puts [format "spares: %d clusters, %.1f um2 of spare and tie cells" $cluster_count $area]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
