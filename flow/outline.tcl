# Outline from the synthesized area

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set macro_area 0.0
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  # Flip-flops count at the size of the scan twins they become
  set twin [scan_twin_name [$master getName]]
  if { $twin != "" } {
    set twin_master [$db findMaster $twin]
    set area [expr { [$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu) }]
    incr flop_count
  }
  set cell_area [expr { $cell_area + $area }]
}

# Snap to whole sites and pairs of rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# PMC_OUTLINE {width height} freezes the outline. Otherwise the cells grow
# by PMC_CELL_GROWTH for the taps, port buffers and repairs of the first
# placement, at which the utilization is to be PMC_UTILIZATION.
if { [info exists ::env(PMC_OUTLINE)] && $::env(PMC_OUTLINE) != "" } {
  lassign $::env(PMC_OUTLINE) width height
} else {
  set placed_area [expr { $cell_area * $::env(PMC_CELL_GROWTH) + $macro_area }]
  set core_area [expr { $placed_area / ($::env(PMC_UTILIZATION) / 100.0) }]
  set height [expr { sqrt($core_area / $::env(PMC_ASPECT)) }]
  set width [expr { $height * $::env(PMC_ASPECT) }]
}
set width [expr { round($width / $site_width) * $site_width }]
set height [expr { round($height / (2 * $row_height)) * 2 * $row_height }]

puts [format "Outline: standard cells %.1f um2 (%d flip-flops at scan size), macros %.1f um2" \
  $cell_area $flop_count $macro_area]
puts [format "Outline: %.3f x %.3f um, utilization %.1f%% as synthesized, %.1f%% expected at placement" \
  $width $height [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }] \
  [expr { 100.0 * ($cell_area * $::env(PMC_CELL_GROWTH) + $macro_area) / ($width * $height) }]]

# The block has no ring, so the core is the die
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
