# M7 landing pads and reserved bands

source [file join [file dirname [info script]] m7_bands.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

proc via_touches_layer { sbox layer } {
  set via [$sbox getTechVia]
  if { $via == "NULL" } {
    set via [$sbox getBlockVia]
  }
  return [expr { [$via getBottomLayer] == $layer || [$via getTopLayer] == $layer }]
}

# Pads: the strap's width by the height of the vias that land on it
set pads 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set vias {}
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        if { [via_touches_layer $sbox $m7] } {
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } elseif { [$sbox getTechLayer] == $m7 } {
        lappend straps $sbox
      }
    }
    foreach strap $straps {
      set x1 [$strap xMin]
      set x2 [$strap xMax]
      set spans {}
      foreach via $vias {
        lassign $via via_x1 via_y1 via_x2 via_y2
        if { $via_x2 > $x1 && $via_x1 < $x2 } {
          dict set spans "$via_y1 $via_y2" 1
        }
      }
      set shape_type [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      foreach span [dict keys $spans] {
        lassign $span y1 y2
        odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $y2 $shape_type
        incr pads
      }
    }
  }
}
puts "M7 reservation: $pads landing pads"

# Routing blockages over the reserved bands, full height
set core [$block getCoreArea]
set bands [m7_reserved_bands]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set report [open $::env(REPORTS_DIR)/m7_reserved_bands.txt w]
puts $report [format "# M7 tracks at x = %.3f + n * %.3f um from the west edge; each band closes its tracks\
  and half a pitch on either side, over the full height of the block" [expr { $origin / double($dbu) }] \
  [expr { $step / double($dbu) }]]
puts $report "# band first_track last_track x_min_um x_max_um"
set index 0
set reserved_tracks 0
foreach band $bands {
  lassign $band first last x_min x_max
  odb::dbObstruction_create $block $m7 [expr { round($x_min * $dbu) }] [$core yMin] \
    [expr { round($x_max * $dbu) }] [$core yMax]
  puts $report [format "%d %d %d %.3f %.3f" $index $first $last $x_min $x_max]
  incr reserved_tracks [expr { $last - $first + 1 }]
  incr index
}
puts $report [format "# %d of %d M7 tracks reserved (%.1f%%)" $reserved_tracks $count \
  [expr { 100.0 * $reserved_tracks / $count }]]
close $report
puts [format "M7 reservation: %d bands, %d of %d tracks" [llength $bands] $reserved_tracks $count]

# No supply shape on M7 inside a band
set inside 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] ? ![via_touches_layer $sbox $m7] : [$sbox getTechLayer] != $m7 } {
        continue
      }
      foreach band $bands {
        lassign $band first last x_min x_max
        if { [$sbox xMax] > $x_min * $dbu && [$sbox xMin] < $x_max * $dbu } {
          incr inside
        }
      }
    }
  }
}
if { $inside > 0 } {
  utl::error FLW 910 "M7 reservation: $inside supply shapes on M7 inside reserved bands"
}
