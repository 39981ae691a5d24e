# Reserved M7 bands

# One third of the M7 tracks, in vertical bands of PMC_M7_BAND_TRACKS tracks
# that repeat every three band widths from the first track at the west
# edge: a free window, the band, a free window. Returns {first_track
# last_track x_min x_max} for each band, x in microns.
proc m7_reserved_bands { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set band $::env(PMC_M7_BAND_TRACKS)
  set period [expr { 3 * $band }]

  set bands {}
  for { set first $band } { $first + $band <= $count } { incr first $period } {
    set last [expr { $first + $band - 1 }]
    set x_min [expr { ($origin + $first * $step - $step / 2) / double($dbu) }]
    set x_max [expr { ($origin + $last * $step + $step / 2) / double($dbu) }]
    lappend bands [list $first $last $x_min $x_max]
  }
  return $bands
}

# Track of the centre of the free window before band index j (j = 0 is the
# window at the west edge)
proc m7_window_centre_track { j } {
  return [expr { 3 * $::env(PMC_M7_BAND_TRACKS) * $j }]
}
