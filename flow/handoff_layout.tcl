# Abstract and netlist of the final layout

source $::env(SCRIPTS_DIR)/util.tcl

set out_dir $::env(PMC_HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Netlist without taps and fill
write_verilog -remove_cells [find_physical_only_masters] $out_dir/pmc.v

# Supply pins
# The grid builder leaves slivers of every strap layer at the die edge as
# the supply pins. The chip joins the block from M9 and M8, so the pins
# are rebuilt from the straps on those layers alone. The database is not
# saved.
set supply_layers {M8 M9}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [$sbox getTechLayer]
      if { [$layer getName] ni $supply_layers } {
        continue
      }
      odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      incr shapes
    }
  }
  $bpin setPlacementStatus FIRM
  puts "handoff: $net_name supply pin, $shapes shapes on $supply_layers"
}

set raw_lef $out_dir/pmc.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# M7 openings
# A band opens from the spacing west of a chip wire on its first track to
# the spacing east of one on its last track. The technology spaces an
# obstruction by its real width (USEMINSPACING OBS OFF), so the spacing is
# the table's value for a wide shape beside a wire that runs the full
# height of the block.
source [file join [file dirname [info script]] m7_bands.tcl]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set m7_width [$m7 getWidth]
set m7_spacing [$m7 getSpacing]
if { [$m7 hasV55SpacingRules] } {
  set m7_spacing [expr { max($m7_spacing, [$m7 findV55Spacing [$die dx] [$die dy]]) }]
}
set edge [expr { $m7_width / 2.0 + $m7_spacing }]

set openings {}
foreach band [m7_reserved_bands] {
  lassign $band first last
  set low [expr { int(floor(($m7_origin + $first * $m7_step - $edge) / $grid)) * $grid }]
  set high [expr { int(ceil(($m7_origin + $last * $m7_step + $edge) / $grid)) * $grid }]
  lappend openings [list $low $high]
}

set m7_rects {}
set x [$die xMin]
foreach opening $openings {
  lassign $opening low high
  if { $low <= $x || $high >= [$die xMax] } {
    utl::error FLW 960 "M7 opening $low to $high leaves no obstruction beside it"
  }
  lappend m7_rects [list $x [$die yMin] $low [$die yMax]]
  set x $high
}
lappend m7_rects [list $x [$die yMin] [$die xMax] [$die yMax]]
lassign [lindex $openings 0] low high
puts [format "handoff: M7 open over %d bands, %.3f um beyond the outer tracks (width %.3f, spacing %.3f),\
  band 0 from %.3f to %.3f um, %d obstruction rectangles" [llength $openings] [expr { $edge / $dbu }] \
  [expr { $m7_width / double($dbu) }] [expr { $m7_spacing / double($dbu) }] [expr { $low / double($dbu) }] \
  [expr { $high / double($dbu) }] [llength $m7_rects]]

# Block shapes on M7
# An opening also takes the block's track just outside the band. The router
# leaves that track empty, because the band's routing blockage is a wide
# shape as well, and this is checked here on every shape of the layout.
proc via_boxes { via x y layer } {
  set boxes {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] == $layer } {
      lappend boxes [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

set m7_shapes {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend m7_shapes {*}[via_boxes $via {*}[$shape getViaXY] $m7]
      } elseif { [$shape getTechLayer] == $m7 } {
        lappend m7_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        lappend m7_shapes {*}[via_boxes $via {*}[$sbox getViaXY] $m7]
      } elseif { [$sbox getTechLayer] == $m7 } {
        lappend m7_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $m7 } {
        lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# A cell or memory with M7 geometry counts with its whole outline
set masters_on_m7 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $masters_on_m7 $master] } {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    dict set masters_on_m7 $master [expr { [lsearch -exact [lmap box $boxes { $box getTechLayer }] $m7] >= 0 }]
  }
  if { [dict get $masters_on_m7 $master] } {
    set outline [$inst getBBox]
    lappend m7_shapes [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  }
}
foreach fill [$block getFills] {
  if { [$fill getTechLayer] == $m7 } {
    utl::error FLW 961 "M7 fill in the layout, which the openings do not take into account"
  }
}

# Every M7 shape stays under the obstruction
set inside 0
set margin {}
foreach box $m7_shapes {
  lassign $box x1 y1 x2 y2
  if { $y1 < [$die yMin] || $y2 > [$die yMax] || $x1 < [$die xMin] || $x2 > [$die xMax] } {
    incr inside
  }
  foreach opening $openings {
    lassign $opening low high
    set gap [expr { max($low - $x2, $x1 - $high) }]
    if { $gap < 0 } {
      incr inside
    } elseif { $margin eq "" || $gap < $margin } {
      set margin $gap
    }
  }
}
if { $inside > 0 } {
  utl::error FLW 962 "$inside block shapes on M7 lie outside the M7 obstruction"
}
puts [format "handoff: %d block shapes on M7, none in an opening, smallest margin %s um" [llength $m7_shapes] \
  [expr { $margin eq "" ? "none" : [format %.3f [expr { $margin / double($dbu) }]] }]]

# Obstructions
# The abstract blocks every layer in use over the whole die, the supply
# layers and implants too, and bloats the rectangles 0.023 um past the
# north and south edges, where they would cover the way into the M4 and M5
# pins. M1 to M6 are therefore written as the die itself, and M7 takes the
# rectangles between the openings. Layers above M7 are left out, because
# an obstruction over the M8 and M9 pins would hide them from the chip's
# router.
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions [dict create]
foreach layer {M1 M2 M3 M4 M5 M6} {
  dict set obstructions $layer [list $die_rect]
}
dict set obstructions M7 $m7_rects

set source [open $raw_lef r]
set target [open $out_dir/pmc.lef w]
set in_obs 0
set written {}
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
    puts $target $line
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
    puts $target $line
  } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    if { [dict exists $obstructions $layer] } {
      puts $target $line
      foreach rect [dict get $obstructions $layer] {
        puts $target "     RECT  [lmap value $rect { expr { $value / double($dbu) } }] ;"
      }
      lappend written $layer
    }
  } elseif { !$in_obs } {
    puts $target $line
  }
}
close $source
close $target
if { [lsort $written] ne [lsort [dict keys $obstructions]] } {
  utl::error FLW 963 "the abstract has obstructions on {$written} instead of M1 to M7, one each"
}
file delete $raw_lef
