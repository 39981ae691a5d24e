# Macro placement, halos and channel mouths

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

set lane_channel 18.0
set slice_gap 1.0
set row_channel 12.0
set north_band 25.0
set east_region 44.0
set limiter_zone 16.0
set table_gap 1.0
lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Macros by name
set weight {}
set telemetry {}
set vf_table {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {g_weight\\?\[([0-9]+)\\?\]} $name -> index] } {
    dict set weight $index $inst
  } elseif { [regexp {g_telem\\?\[([0-9]+)\\?\]} $name -> index] } {
    dict set telemetry $index $inst
  } elseif { [regexp {g_table\\?\[([0-9]+)\\?\]} $name -> index] } {
    dict set vf_table $index $inst
  } else {
    utl::error FLW 901 "Floorplan: macro $name has no place in the plan"
  }
}
if { [dict size $weight] != 8 || [dict size $telemetry] != 8 || [dict size $vf_table] != 2 } {
  utl::error FLW 902 "Floorplan: expected 8 weight, 8 telemetry and 2 table macros, found\
    [dict size $weight], [dict size $telemetry] and [dict size $vf_table]"
}

set row_master [[dict get $weight 0] getMaster]
set macro_width [um [$row_master getWidth]]
set macro_height [um [$row_master getHeight]]
set table_master [[dict get $vf_table 0] getMaster]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]

set slice_width [expr { 2 * $macro_width + $lane_channel }]
set slice_pitch [expr { $slice_width + $slice_gap }]
set east_x [expr { 4 * $slice_pitch - $slice_gap }]
set weight_y [expr { $macro_height + $row_channel }]

# The outline must hold both macro rows, the row channel and the north band
set north_space [expr { $core_height - $weight_y - $macro_height }]
set east_space [expr { $core_width - $east_x }]
puts [format "Floorplan: core %.2f x %.2f um, slices %.2f um, north band %.2f um, east region %.2f um" \
  $core_width $core_height $slice_pitch $north_space $east_space]
if { $north_space < $north_band || $east_space < $east_region } {
  utl::error FLW 903 [format "Floorplan: the outline cannot hold the plan (north band %.2f of %.1f um,\
    east region %.2f of %.1f um)" $north_space $north_band $east_space $east_region]
}

# Slices west to east, domains 2k and 2k+1 facing their lane channel:
# even domains mirrored with pins east, odd ones with pins west
for { set domain 0 } { $domain < 8 } { incr domain } {
  set slice [expr { $domain / 2 }]
  if { $domain % 2 == 0 } {
    set x [expr { $slice * $slice_pitch }]
    set orient MY
  } else {
    set x [expr { $slice * $slice_pitch + $macro_width + $lane_channel }]
    set orient R0
  }
  place_macro -macro_name [[dict get $telemetry $domain] getName] -location [list $x 0] -orientation $orient
  place_macro -macro_name [[dict get $weight $domain] getName] -location [list $x $weight_y] \
    -orientation $orient
}

# V-F tables, pins west towards the limiter in the west part of the east
# region
set table_x [expr { $east_x + $limiter_zone }]
for { set index 0 } { $index < 2 } { incr index } {
  set y [expr { $weight_y + $index * ($table_height + $table_gap) }]
  place_macro -macro_name [[dict get $vf_table $index] getName] -location [list $table_x $y] \
    -orientation R0
}

# Keep-outs: each macro and its halo, which also closes the 1 um gap
# between back-to-back macros of neighbouring slices
foreach inst [concat [dict values $weight] [dict values $telemetry] [dict values $vf_table]] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set x1 [expr { max(0.0, [um [$box xMin]] - $halo_x) }]
  set y1 [expr { max(0.0, [um [$box yMin]] - $halo_y) }]
  set x2 [expr { min($core_width, [um [$box xMax]] + $halo_x) }]
  set y2 [expr { min($core_height, [um [$box yMax]] + $halo_y) }]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Channel mouths: the ends of each lane channel, where the macro pins of
# both rows and the row channel meet, get at most PMC_MOUTH_DENSITY percent
# of cells over PMC_MOUTH_DEPTH um, to leave room for the pin escapes.
# They stop short of the end caps at the row ends, which are fixed, with
# two sites to spare for the rounding of the row ends.
set mouth_depth $::env(PMC_MOUTH_DEPTH)
set end_cap [um [expr { [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
  + 2 * [[[lindex [$block getRows] 0] getSite] getWidth] }]]
set row_bounds [list 0 $macro_height $weight_y [expr { $weight_y + $macro_height }]]
for { set slice 0 } { $slice < 4 } { incr slice } {
  set x1 [expr { $slice * $slice_pitch + $macro_width + $halo_x + $end_cap }]
  set x2 [expr { $slice * $slice_pitch + $macro_width + $lane_channel - $halo_x - $end_cap }]
  foreach {bottom top} $row_bounds {
    create_blockage -region [list $x1 $bottom $x2 [expr { $bottom + $mouth_depth }]] \
      -max_density $::env(PMC_MOUTH_DENSITY)
    create_blockage -region [list $x1 [expr { $top - $mouth_depth }] $x2 $top] \
      -max_density $::env(PMC_MOUTH_DENSITY)
  }
}

# East end of the row channel, over the column of domain 7, where the
# east-west wires between the limiter and the lanes pass between the two
# macro rows. The limiter spills into it unless the density is capped.
set x1 [expr { 3 * $slice_pitch + $macro_width + $lane_channel }]
set x2 [expr { $east_x + $halo_x }]
set y1 [expr { $macro_height + $halo_y }]
set y2 [expr { $weight_y - $halo_y }]
create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $::env(PMC_ROW_CHANNEL_DENSITY)
